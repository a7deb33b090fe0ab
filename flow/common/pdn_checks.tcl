source [file join [file dirname [info script]] checks.tcl]

# Every supply pin is on its net here. The grid's own connectivity is
# checked after detailed placement, because the tie cells still stand where
# the floorplan's tie repair left them.
jre_check_supplies pdn
