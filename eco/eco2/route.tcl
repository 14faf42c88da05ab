set platform $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)
set_thread_count $::env(FLOW_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_def $out/route/scratch.def

# the scratch route ends with about 20 markers, all at the terminals or on the
# held wire cut around them, and none of them is left once spliced
set_routing_layers -signal M2-M4
global_route -allow_congestion -guide_file $out/route/scratch.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $out/reports/7_2_scratch.drc.rpt \
  -droute_end_iter 64 -verbose 1
write_def $out/route/scratch_routed.def
