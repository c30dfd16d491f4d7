# The kit's cells and the SRAM view at one corner, given as corner (SS, TT or FF). The SRAM has only a typical view,
# which serves every corner. A caller that times shift mode sets sequential_dir to the run-time copies of the
# sequential libraries (see KIT_COPY in the Makefile).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
if {![info exists sequential_dir]} {
  set sequential_dir $platform_dir/lib/NLDM
}
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
