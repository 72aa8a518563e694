# expect: invariant "one write in flight a sample" failed
/^       | (compare.valid & compare.sample = s)$/d
