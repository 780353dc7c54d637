set mode shift
source [file join [file dirname [info script]] xbar_sched.func.sdc]
