# expect: key wrong at drain_done
s/drain_fire := drain_pending & !skid\[0\].valid & queue_empty() & pipeline_empty();/drain_fire := drain_pending \& !skid[0].valid \& pipeline_empty();/
