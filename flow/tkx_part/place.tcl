# tkx_part placement settings

# The SRAMs' outputs may drive 64 fF. The placer left their loads up to 280 um away, and the routed nets
# reached 82 fF at sign-off's slow corner (run part_signoff_3), so each output gets a buffer beside its pin.
set macro_output_buffers {RM_IHPSG13_1P_*}

# The SRAMs' inputs allow a slew of 0.595 ns at the slow corner. Routed around the macro to the pin, one
# buffer's wire grew from 44 fF estimated to 76 fF and reached 0.608 ns (run part_signoff_4), so repair
# keeps a quarter below every slew limit.
set repair_slew_margin 25
