# ECO 2 at gate level on the spare kinds of release 1.3's netlist. Each line
# is one gate: its name, its kind, the pins that it drives (taken off their
# old net) and the nets on its inputs. The noise term joins each lane's
# zero-flag detect (AND5, straight from the flags[2] registers) ahead of the
# clip OR, with the flag bits in true polarity from the inverters that feed
# flags[3], so no gate sits on the box test's path. The revision term ORs
# (ID decode, not word != 0) AND (load, the read data term's enable) AND NOT
# (snapshot load) into the D pin of prdata_q[8].

# The A2 and B pins of spare_59_ao210 lie under its cluster's tie trunk,
# which stays, and the router reached both on one M2 track with an
# end-of-line violation between them, for lane 0 and for lane 1 alike
# (run eco2-1).
avoid spare_59_ao210

lane0_noise    AO21x1   {remap11598/B}                              {A1 g_lane[0].u_lane._0765_ A2 g_lane[0].u_lane._0766_ B g_lane[0].u_lane._0769_}
lane1_noise    AO21x1   {g_lane[1].u_lane._3576_/A}                 {A1 g_lane[1].u_lane._0603_ A2 g_lane[1].u_lane._0604_ B g_lane[1].u_lane._0609_}
lane2_noise    AO21x1   {g_lane[2].u_lane._4822_/B}                 {A1 g_lane[2].u_lane._0757_ A2 g_lane[2].u_lane._0758_ B g_lane[2].u_lane._0761_}
lane3_noise    AO21x1   {g_lane[3].u_lane._4802_/B}                 {A1 g_lane[3].u_lane._0840_ A2 g_lane[3].u_lane._0841_ B g_lane[3].u_lane._0845_}
revision_id    NOR2x1   {}                                          {A u_apb_regs._0457_ B net8363}
revision_bit   AO21x1   {u_apb_regs.prdata_q[8]$_DFFE_PP_/D}        {A1 revision_id A2 u_apb_regs._0835_ B u_apb_regs._1260_}
