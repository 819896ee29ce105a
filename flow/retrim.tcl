# THE TRIM AGAIN
# The patch routes every signal net again, which moves hold by a few ps elsewhere (run i: the worst
# hold at FF went from at least +3.0 ps to +1.27 ps). The trim runs once more on the patch's
# database and extraction, with the same margins; see trim.tcl.
set trim_source patch
set trim_stage retrim
source [file join [file dirname [info script]] trim.tcl]
