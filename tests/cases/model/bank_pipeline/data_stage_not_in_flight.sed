# expect: a sample is issued at most once while in flight
/| (data_stage.hit & data_stage.sample = s)$/d
