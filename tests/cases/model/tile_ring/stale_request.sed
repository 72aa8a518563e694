# expect: request executed twice
# A request taken at the start of the reset is the shorter trace, so its check is left out here.
s/^            response.failed := true;$/            response.failed := false; execute(req_word);/
s/taken\[i\] = TAKEN_IN_RESET -> executed\[i\] = 0/true/
