# expect: request executed twice
s/^          response.failed := true;$/          response.failed := false; execute(req_word);/
