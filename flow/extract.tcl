source flow/backend.tcl

# Parasitics of a routed stage (EXTRACT_FROM) for the judges of a later
# round, written to EXTRACT_OUT. No database is written, since extraction
# drops the detailed router's patches. Fill cells, which finish.tcl adds
# before its own extraction, carry no signal net, so the parasitics are
# those of the final layout's nets.
load_stage $::env(EXTRACT_FROM)
set spef $::env(EXTRACT_OUT)
file delete $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
# write_spef only warns when nothing was extracted (RCX-0134)
if {![file exists $spef] || [file size $spef] == 0} {
  error "extract: no parasitics in $spef"
}
