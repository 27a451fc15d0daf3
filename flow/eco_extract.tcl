# Extraction of the routed database for the ECO stage, in a session of its
# own. Extraction orders every net's wire in the database it reads
# (odb::orderWires), and the detailed router then misreads the ordered
# wires of pin nets as non-orthogonal segments: on run R10 the ECO stage,
# which extracted and routed in one session, stopped with DRT-1010 on 11
# port and tie nets. This session writes the SPEF files and saves nothing
# else, so the ECO stage routes the wires as the router wrote them.
source flow/setup.tcl
read_stage 5_2_route
source flow/extract.tcl
extract_corners 5_3_eco_before
foreach corner {slow fast} {
  if {![file exists $build/5_3_eco_before_$corner.spef]} {
    error "no $corner SPEF written"
  }
}
