# Kit views of one corner

set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
puts "Handoff: reading the $corner views"
foreach flavour {LVT SLVT RVT} {
  read_liberty [file join $library asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz]
  read_liberty [file join $library asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz]
  read_liberty [file join $library asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz]
  read_liberty [file join $library asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz]
  read_liberty [file join $library asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}

# The SRAM has a typical view only, which serves every corner.
read_liberty [file join $library fakeram_256x64.lib]
