# expect: every accepted hit is held until it is written
s/    elsif data_stage.key < data_stage.data then/    elsif data_stage.key < data_stage.data | true then/
