eco2-1: the metal stage of ECO 2 brought to a clean route
=========================================================

ECO 2's gates were mapped on the netlist of release 1.3 (``eco/eco2/patch.txt``, six gates) and the scratch route was built up on the development build, eight threads, from commit 903d489 onward. Each attempt ran the patch, the scratch layout, its route and the splice (``make eco2``). This record lists what failed on the way and what was changed for it.

Before the insertion points were fixed, the slack of the patch's endpoints and taps was measured on the base's own parasitics (``eco/eco2/patch_paths.tcl`` on 1.3's final database), and the candidate nets' layers were listed from 1.3's DEF (Floorplan, Metal-only ECO 2):

.. list-table::
   :header-rows: 1

   * - place, setup at SS
     - slack in 1.3
   * - ``out_valid`` of lanes 0 to 3
     - +111.0, +149.5, +149.6, +128.8 ps
   * - ``out_clipped`` of lanes 0 to 3
     - +117.9, +143.4, +148.7, +130.2 ps
   * - through the zero-flag detect of lanes 0 to 3
     - +497.0, +458.2, +519.1, +509.6 ps
   * - through the flag inverters that feed ``flags[3]``
     - +680.4 to +721.0 ps
   * - ``prdata_q[8]``
     - +702.8 ps (``pclk``)

The stage-4 keep path has 111 to 150 ps left, where the estimate of the design review had about 37 ps. The zero-flag input has about 500 ps, so the noise term and its detour cost nothing that matters there.

Attempts, in order:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - change for the next
   * - every kept wire as one held special net
     - 955,910 router markers, nearly all between the held net and the pins of cells whose nets were left out; two nets per bus port, since the held net named ``s_pts_tdata\[234\]`` where the port's net is ``s_pts_tdata[234]``
     - every kept net its own special net, with its pins and its name as the DEF writes it
   * - branch terminals 18 nm long, anywhere on the wire
     - the router stopped with ``DRT-0073``: no access point on two terminals on M4, then on three on M2 and M3
     - terminals centred on a track of the layer that a via would come from, 48 nm long on M4 and 36 nm on M2 and M3, with 60 nm cut from the held wire on each side
   * - ``spare_59_ao210`` for lane 0, then for lane 1
     - 20 to 23 markers left after 32 to 35 rounds; all but three at the terminals, between a terminal and its own held wire (fixed against fixed, absent once spliced); the three were an end-of-line spacing between the branches to ``A2`` and ``B``, which the router reached on one M2 track beside the cluster's tie wire
     - ``spare_59_ao210`` left out (``avoid`` in the patch list); lanes 0 and 1 take ``spare_74_ao210`` and ``spare_88_ao210``
   * - cutting back by overlap of metal
     - the splice passed and ``check_drc`` read 0, but the router's wiring check found an open in each of the five tie nets: a short M2 wire between two vias whose enclosures overlap had been cut as redundant
     - cutting back leaf by leaf on the graph of wire ends and vias, as the wiring check reads it
   * - the graph with pins on M1 alone
     - the splice's own check failed: ``spare_88_tie: its pins are on 2 separate pieces of metal``, because a ``VIA23`` lands on the spare flip-flop's ``D`` pin, which has an M2 shape
     - pins on every layer end the cut
   * - the branches as the router left them
     - 12 wiring faults of kind overlap, one per branch: the router's stub and patches on each terminal lie inside the net's own wire
     - the splice leaves out the stub and patches that lie inside the net's own wire; the via onto the terminal stays

The last attempt gave the layout of run eco2-2: ``check_drc`` on the whole final database reads 0 violations, and the wiring check finds 5 faults, all dead ends on lane 0's zero-flag net, whose M5 run to the clip OR stays as a stub because M5 and V4 are held. The scratch route itself ends with 20 markers, all at the terminals or on the held wires cut around them, none of which exists in the spliced layout. The same inputs route to the same DEF: the route and final stages run twice gave the SHA-256 eecbb5f3…6756 both times.

The splice's layer and connection check failed on the bad input above, a real one. The mask comparison and the spare check were seen to fail on bad copies of their own (Verification, Own checks of release 1.4).
