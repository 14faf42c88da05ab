path-1: the worst setup path of release 1.5 and the hold buffers on its port
=============================================================================

The worst setup path of release 1.5 at SS (+17.5 ps in run signoff-9) starts at the input port ``s_pts_tkeep[17]`` and passes five hold buffers before it reaches the accepted-points counter's increment. To find which load needs those buffers, the paths through the port's stem were timed on the final database of the development build, whose DEF is that of the release (SHA-256 b9eeb5b0…1c65), with the routed parasitics, the functional constraints and propagated clocks. The layout tool ran this script in ``build/power/src`` with one thread:

.. code-block:: tcl

   source flow/settings.tcl
   load_stage 6_final
   set ::clock_tree_built 1
   read_constraints
   set_propagated_clock [all_clocks]
   read_spef $results/6_final.spef
   set net [get_nets -of_objects [get_pins input313/Y]]
   foreach p [get_pins -of_objects $net -filter "direction == input"] {
     report_checks -from [get_ports {s_pts_tkeep[17]}] -through $p -corner fast -path_delay min \
       -format full_clock_expanded -digits 1
   }

and the same ``report_checks`` from the port to ``u_config_cdc.increment[14]`` for setup and hold at both corners.

.. code-block:: text

   stem: s_pts_tkeep[17] -> hold12997 .. hold13001 (five buffers) -> input313 -> two loads
     u_in_slice._1402_/B1 (the input slice's register m_data[273])
     u_config_cdc._1564_/C (the counter's AND5, then a second AND5, a full adder, increment[14])
   five hold buffers: 108.4 ps at SS (setup), 56.5 ps at FF (hold)
   reference of the input delays (the clock's mean arrival), FF: 185.9 ps; min input delay 0 ps
   u_in_slice.m_data[273] clock at FF: 234.2 ps    hold slack FF +27.8 ps
   u_config_cdc.increment[14] clock at FF: 233.8 ps hold slack FF +87.5 ps, SS +191.6 ps
   u_config_cdc.increment[14] setup slack SS +17.3 ps, FF +211.0 ps

The input slice's register needs the buffers: its clock arrives 48.3 ps after the reference at FF, and without the 56.5 ps of the buffers its hold slack would be about -29 ps. The counter's own hold has 87.5 ps to spare, but its branch leaves the stem after the buffers, so it pays their 108 ps at SS in setup. The layout's hold repair put the buffers on the stem, before the branch. The flow's timer gives +17.3 ps for the setup path where sign-off gives +17.5 ps.

Counting the accepted points from the input slice's registered beat, not from the port, takes the counter off the stem. It is an RTL change and is left for a later release of the grade (Releases, Known weaknesses).
