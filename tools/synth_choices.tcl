# Choices of an earlier synthesis: gatesyn tools/synth_choices.tcl SCRIPT CHOICES OUT THREADS SOURCES..
# Runs that release's own synthesis script unchanged, then writes how its operators were built, for
# synthesize -like in the synthesis of a later RTL.
set script [lindex $argv 0]
set choices [lindex $argv 1]
set argv [lrange $argv 2 end]
source $script
report_choices > $choices
