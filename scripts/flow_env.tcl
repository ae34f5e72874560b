# The flow writes its settings as Tcl (make vars). One platform line in it is not valid Tcl, so
# every line is read on its own.
set stream [open $::env(AMC_VARS)]
foreach line [split [read $stream] "\n"] {
  catch {eval $line}
}
close $stream

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
