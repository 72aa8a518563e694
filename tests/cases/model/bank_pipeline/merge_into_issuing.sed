# expect: every accepted hit is held until it is written
s/merge := match_any & !match_grant;/merge := match_any;/
