# Top: settings of the view sessions (flow/scripts/model_arcs.tcl)

# Time every output's clock arcs again on the extracted layout, with the output wire's resistance, which
# write_timing_model's lumped tables leave out. The partition keeps write_timing_model's tables, so that its
# views stay those of its release.
set ::model_retime_clock_arcs 1
