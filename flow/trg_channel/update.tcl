# trg_channel ECO on release 2.1's routed tile

source flow/lib/update.tcl
