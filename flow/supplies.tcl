# Cells added by timing repair come without supply connections. The rules that pdn.tcl stored in
# the database connect them before the stage is written.
global_connect
