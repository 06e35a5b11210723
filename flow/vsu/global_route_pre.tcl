# Hold is repaired once, after the tree. Global-route estimates put the top's registers up to 80
# ps later than extraction does, against 25 ps for placement estimates, so a hold repair on them
# added 5,000 buffers on the buses, whose nets then broke 145 slew limits.
set ::env(HOLD_SLACK_MARGIN) -1000
