file delete $::env(CASE_RESULTS)/$::env(CASE_STAGE).sdc
