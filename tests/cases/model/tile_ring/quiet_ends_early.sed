# expect: a request taken in a core reset is never executed
s/QUIET_EDGES: 16;/QUIET_EDGES: 8;/
