source flow/settings.tcl
set_thread_count $::env(THREADS)

# Extraction rewrites the wires that it reads, and the detailed router cannot read them back
# (DRT-1010, non-orthogonal wire). So it runs in a session of its own, which writes no database.
read_db $::env(EXTRACT_IN)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_OUT)
