# Top fill and decap in the gaps of the rows

set corners slow
source flow/top/setup.tcl
read_db $top_out/9_leakage.odb

# Both thresholds' fillers, since a gap beside an SLVT cell takes its implant.
filler_placement {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose

write_db $top_out/10_fill.odb
write_def $top_out/10_fill.def
