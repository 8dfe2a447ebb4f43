run,rtl,lanes,stage,setup_wns_func_ps,setup_tns_func_ps,setup_wns_shift_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
place_01,working tree before df7e3a1,4,placed,-65.4,-963.5,5077.5,19.1,0,not routed,15719,101888,place_01_digit_fanout.rst
place_02,working tree before df7e3a1,4,placed,3.3,0.0,,19.0,0,not routed,15756,101678,place_01_digit_fanout.rst
place_03,7523d8a,4,placed,17.6,0.0,5077.5,19.0,0,not routed,15851,103588,place_03_chain_end.rst
place_04,7523d8a,4,placed,17.6,0.0,5108.8,18.8,0,not routed,15836,103384,place_04_open_chain_inputs.rst
place_05,7523d8a,4,placed,15.1,0.0,5117.5,18.1,0,not routed,15832,103250,place_05_bank_grid.rst
place_06,7523d8a,4,placed,15.8,0.0,5063.9,24.2,0,not routed,15839,103631,route_01.rst
route_01,7523d8a,4,routed,3.4,0.0,5471.3,6.0,0 (71 edges over reserve),0,16204,105624,route_01.rst
route_02,7523d8a,4,routed,22.0,0.0,5452.6,6.8,0 (67 edges over reserve),0,16304,106334,signoff_02.rst
route_03,c868924,4,routed,17.1,0.0,5402.4,6.7,0 (95 edges over reserve),0,16142,104956,route_03.rst
route_04,d7cc8ce,4,routed,24.6,0.0,5392.2,6.7,0 (87 edges over reserve),0,16152,105176,route_03.rst
signoff_04,6cb6b3f,4,signed off,30.0,0.0,5402.5,6.1,0 (87 edges over reserve),0,16152,105176,signoff_04.rst
release_01,6cb6b3f,4,released (release bars),30.0,0.0,5402.5,6.1,0 (87 edges over reserve),0,16152,105176,signoff_04.rst
signoff_05,cee4ae4,4,signed off,30.0,0.0,5402.5,6.1,0 (87 edges over reserve),0,16152,105176,signoff_05.rst
release_02,cee4ae4,4,released (release bars),30.0,0.0,5402.5,6.1,0 (87 edges over reserve),0,16152,105176,signoff_05.rst
rounding_signoff_01,6fe2faf with eco/rounding patches,4,signed off but record (no row yet),33.2,0.0,5407.1,6.1,incremental ECO route on route 04's,0,16162,105275,eco_01.rst
rounding_signoff_02,6fe2faf with eco/rounding patches,4,signed off (record written),33.2,0.0,5407.1,6.1,incremental ECO route on route 04's,0,16162,105275,eco_01.rst
rounding_release_01,6fe2faf with eco/rounding patches,4,released (release bars),33.2,0.0,5407.1,6.1,incremental ECO route on route 04's,0,16162,105275,eco_01.rst
signoff_06,e6ad82b,4,signed off,30.0,0.0,5402.5,6.1,0 (87 edges over reserve),0,16152,105176,signoff_06.rst
rounding_signoff_03,e6ad82b with eco/rounding patches,4,signed off,33.2,0.0,5407.1,6.1,incremental ECO route on route 04's,0,16162,105275,signoff_06.rst
rounding_release_02,e6ad82b with eco/rounding patches,4,released (release bars),33.2,0.0,5407.1,6.1,incremental ECO route on route 04's,0,16162,105275,signoff_06.rst
release_03,e6ad82b,4,released (release bars),30.0,0.0,5402.5,6.1,0 (87 edges over reserve),0,16152,105176,signoff_06.rst
g150_trial,grade copy of 40af57f (revision 1.1's RTL unchanged),4,placed at 667 ps,13.5,0.0,5212.3,25.7,0 (71 edges over reserve),not routed,15856,103251,g150_trial.rst
g150_route_01,grade copy of the working tree before 40af57f,4,routed at 667 ps (sign-off slack and electrical),25.9,0.0,5480.5,4.6,0 (62 edges over reserve),0,,,g150_route.rst
g150_signoff_01,grade copy of the working tree before 40af57f (route 02),4,signed off at 667 ps but record,20.9,0.0,5481.1,5.1,0 (97 edges over reserve),0,16261,106254,g150_route.rst
g150_signoff_01r,grade copy of the working tree before 40af57f (route 02),4,signed off at 667 ps (--record),20.9,0.0,5481.1,5.1,0 (97 edges over reserve),0,16261,106254,g150_route.rst
signoff_07,9b1337b,4,signed off,30.0,0.0,5402.5,6.1,0 (87 edges over reserve),0,16152,105176,signoff_07.rst
rounding_signoff_04,9b1337b with eco/rounding patches,4,signed off,33.2,0.0,5407.1,6.1,incremental ECO route on route 04's,0,16162,105275,signoff_07.rst
g150_signoff_02,grade copy of 9b1337b,4,signed off at 667 ps,20.9,0.0,5481.1,5.1,0 (97 edges over reserve),0,16261,106254,signoff_07.rst
g150_release_01,grade copy of 9b1337b,4,released at 667 ps (release bars),20.9,0.0,5481.1,5.1,0 (97 edges over reserve),0,16261,106254,signoff_07.rst
base_signoff_01,base copy of the working tree at f8243cb,4,signed off at 667 ps (--record),1.5,0.0,5479.8,4.2,0 (141 edges over reserve; base trial 01),0,16376,107309,base_signoff_01.rst
dry_signoff_02,dry-run copy of the working tree at f8243cb (metal-only ECO on the base),4,signed off at 667 ps (--record; not a release),1.2,0.0,5479.9,4.1,metal-only ECO route of 54 nets on the base's,0,16376,107309,dry_run_01.rst
signoff_09,400fec3,4,signed off,30.0,0.0,5402.5,6.1,0 (87 edges over reserve),0,16152,105176,signoff_09.rst
rounding_signoff_06,400fec3 with eco/rounding patches,4,signed off,33.2,0.0,5407.1,6.1,incremental ECO route on route 04's,0,16162,105275,signoff_09.rst
g150_signoff_04,grade copy of 400fec3,4,signed off at 667 ps,20.9,0.0,5481.1,5.1,0 (97 edges over reserve),0,16261,106254,signoff_09.rst
base_signoff_02,base copy of 400fec3,4,signed off at 667 ps,1.5,0.0,5479.8,4.2,0 (141 edges over reserve; base trial 01),0,16376,107309,signoff_09.rst
dry_signoff_03,dry-run copy of 400fec3 (metal-only ECO on the base),4,signed off at 667 ps (not a release),1.2,0.0,5479.9,4.1,metal-only ECO route of 54 nets on the base's,0,16376,107309,signoff_09.rst
r14_signoff_05,base copy of b8b8fb9 with grade/g150_r14 patches (working tree),4,signed off at 667 ps (skew plan missed by 0.3 ps),31.6,0.0,5417.4,6.0,0 (101 edges over reserve),0,16574,108182,r14_signoff.rst
r14_signoff_06,base copy of 1378c7a with grade/g150_r14 patches and clock trim (working tree),4,signed off at 667 ps (every project check passed),31.6,0.0,5416.8,6.0,0 (101 edges over reserve),0,16574,108182,r14_signoff.rst
signoff_10,34e33e1,4,signed off,30.0,0.0,5402.5,6.1,0 (87 edges over reserve),0,16152,105176,signoff_10.rst
base_signoff_03,base copy of 34e33e1,4,signed off at 667 ps,1.5,0.0,5479.8,4.2,0 (141 edges over reserve; base trial 01),0,16376,107309,signoff_10.rst
r14_signoff_07,base copy of 34e33e1 with grade/g150_r14 patches,4,signed off at 667 ps,31.6,0.0,5416.8,6.0,0 (101 edges over reserve),0,16574,108182,signoff_10.rst
r14_release_01,base copy of 34e33e1 with grade/g150_r14 patches,4,released at 667 ps (release bars),31.6,0.0,5416.8,6.0,0 (101 edges over reserve),0,16574,108182,signoff_10.rst
