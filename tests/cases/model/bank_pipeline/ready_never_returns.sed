# expect: deadlock
s/hit_ready := count <= 1;/hit_ready := count <= 1 \& hit_ready;/
