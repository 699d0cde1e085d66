# albertite_trg ECO on release 2.1's routed top, with the top's marker mending

source flow/albertite_trg/mend.tcl
source flow/lib/update.tcl
