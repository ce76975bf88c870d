# Signal nets that the flow itself holds as special (the pad nets), one name a line
read_db $::env(ODB)
set out [open $::env(SPECIAL_LIST) w]
foreach net [[ord::get_db_block] getNets] { if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { puts $out [$net getName] } }
close $out
