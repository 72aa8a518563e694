# expect: a request taken in a core reset is never executed
s/^        side := SIDE_QUIET;$/        if req_high then side := SIDE_QUIET; else side := SIDE_IDLE; end;/
