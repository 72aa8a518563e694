# expect: response word changed less than a ring period before capture
s/QUIET_EDGES: 8;/QUIET_EDGES: 5;/
