# expect: response word changed less than a ring period before capture
# The stale-request checks stop any quiet time this short first, so they are left out here.
s/QUIET_EDGES: 16;/QUIET_EDGES: 3;/
s/taken\[i\] = TAKEN_IN_RESET -> executed\[i\] = 0/true/
s/assert taken\[req_word\] != TAKEN_READY/assert true/
