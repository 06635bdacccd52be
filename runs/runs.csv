run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,area_um2,cells,note
r01,working tree 05:57,synthesis,-314,,,,,18151,72754,first synthesis of the full RTL; 12485 flops; slack is the synthesis estimate
r02,working tree 06:00,floorplan,,,,,,,73772,stopped: vertex tables on the west bank pair came within 10 um of the notch
r03,working tree 06:02,placement,-250.3,-50360,-2.7,17,,19624,,no timing repair; worst path u_coord_gen.u_mesh 28 stages
r04,working tree 06:04,placement,-189.2,-42204,-3.1,,,19508,,pin strips added; worst path lane c5_outer to c6_delta 23 stages
r05,working tree 06:06,placement,-46.1,-5207,-3.1,,,19542,80058,timing repair at placement; worst path u_coord_gen.u_walk 25 stages
r06,6c6027e,placement,-105.0,-25289,-3.2,8,,19289,78041,committed RTL; worst path u_coord_gen.u_walk row_active to beat_position_x 29 stages
r07,c06c095,synthesis,,,,,,,54230,lane count: 54230 70009 and 87545 cells at 1 2 and 3 lanes; one lane chosen
r08,6c6027e,placement,-80.7,-17029,-3.1,32,,19482,76779,CI run; cells barred as in synthesis; RVT and LVT only; worst path u_coord_gen.u_walk 27 stages
r09,6c6027e,placement,-0.5,-0.5,-3.2,1,,19494,77115,second setup repair with SLVT: 6366 SLVT cells (7.8%); worst path u_coord_gen.u_walk 27 stages
r10,f3d7286,placement,21.3,0.0,-1.7,7,,16995,58478,one lane; RVT and LVT only as the SLVT pass found nothing to repair; worst path u_coord_gen.g_window 26 stages
