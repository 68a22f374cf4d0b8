# Libraries of one corner, for a session that times a single corner: the same cells as read_libraries in
# flow/setup.tcl reads, taken at SS, TT or FF. The SRAM views are typical only and serve every corner.
# OpenSTA mixes the latencies of several corners in one session, so each corner is timed on its own.
proc read_corner_libraries {corner} {
  global liberty srams
  set tag [dict get {slow SS typical TT fast FF} $corner]
  define_corners $corner
  foreach vt {L SL} {
    read_liberty $liberty/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      read_liberty $liberty/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  }
  read_liberty $liberty/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  read_liberty $liberty/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  foreach sram $srams {
    read_liberty $liberty/$sram.lib
  }
}
