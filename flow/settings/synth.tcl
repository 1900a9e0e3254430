# Synthesis
# ABC maps to LVT and RVT only. Given SLVT it took it for 31% of the cells, against the limit of
# 25%, so SLVT is left to timing repair.
set synth_clock_period_ps 1000
set synth_vt_flavours {LVT RVT}
set tie_hi_cell TIEHIx1_ASAP7_75t_$primary_tag
set tie_lo_cell TIELOx1_ASAP7_75t_$primary_tag
