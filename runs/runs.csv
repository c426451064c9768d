run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
bank-01-grid,hnsf_bank,detail_place,-277.5,-1984.3,,,,5772,633
bank-02-outline,hnsf_bank,detail_place,29.5,0.0,,0,,7657,13808
bank-03-scan-enable,hnsf_bank,detail_place (stopped in repair),-685.7,-785153.2,,,,,
bank-04-placed,hnsf_bank,detail_place,43.1,0.0,11.5,0,,7657,13800
bank-05-placed,hnsf_bank,detail_place,24.1,0.0,10.2,0,,7686,13782
bank-06-pin-order,hnsf_bank,detail_place,20.3,0.0,11.0,0,,7692,13818
top-01-floorplan,hnsf_top,pdn,,,,,,76853,67124
top-02-first-place,hnsf_top,detail_place (failed DPL-0036),-2047.6,,,,,,
top-03-region-check,hnsf_top,detail_place (failed DPL-0033),-466.8,-672884.9,,,,,
top-04-placed,hnsf_top,detail_place,-391.0,-861138.1,28.0,101972,,78818,77309
bank-07-no-slvt,hnsf_bank,detail_place,20.6,0.0,18.0,0,,7676,13732
top-05-real-rtl,hnsf_top,detail_place,-362.7,-190859.3,37.7,86399,,78170,71456
top-06-lean-rtl,hnsf_top,detail_place,-69.1,-226.3,18.1,27999,,74834,45285
top-07-clamp-copies,hnsf_top,detail_place,-67.1,-5719.9,18.3,,,75156,47487
top-08-engine-depth,hnsf_top,detail_place,-32.0,-43.5,18.2,,,75122,47093
bank-08-clock-tree,hnsf_bank,cts,25.6,0.0,8.8,,,,
bank-09-first-route,hnsf_bank,signoff (10_eco copied from 9_route),24.2,0.0,8.0,0,0,7756,14901
bank-09-routed,hnsf_bank,signoff (final),14.5,0.0,10.2,0,0,7781,15249
bank-10-eco,hnsf_bank,eco (forced round on a copy),29.4,0.0,12.8,,0,,
top-09-clock-tree,hnsf_top,cts (timing repair stopped),-340.4,,-279.0,,,,
top-10-global-route,hnsf_top,global_route (overflow allowed),-295.3,,-228.7,96078,,,
top-10-open-blocks,hnsf_top,global_route trial on the placed top (bank obstructions as the top's),,,,212,,,
top-10-adjustment,hnsf_top,global_route trial on the top-09 tree (bank obstructions as the top's; adjustment 0.1),,,,3,,,
top-11-clock-regions,hnsf_top,cts (repair held to 400 per pass),-102.6,-3021.3,-68.3,,,,
top-12-global-route,hnsf_top,global_route,-98.5,-2262.3,-74.6,0,,,
top-13-detail-route,hnsf_top,detail_route (first pass; stopped in the second),,,,,53045,,
top-13-adjustments,hnsf_top,global_route trial on the top-11 tree (M2 0.5 M3 0.35 M4 0.25 above 0.1),,,,1203,,,
top-14-taller-strip,hnsf_top,detail_place (75 um strip),-7.7,-7.7,,,,,47002
top-14-route-trial,hnsf_top,global_route trial on the placed top (75 um strip; adjustment 0.25),,,,0,,,
top-15-bank-clock-feed,hnsf_top,cts (banks fed from the port; hold repaired on its own),-78.8,,5.0,,,,
top-15-bank-clock-feed,hnsf_top,global_route (after repair),-111.4,,-23.8,0,,,
top-16-routed,hnsf_top,detail_place (pins clear of the grid; dispatch load enable),12.8,0.0,,,,,
top-16-routed,hnsf_top,cts (after repair; 4464 hold buffers),-62.0,,1.5,,,,
top-16-routed,hnsf_top,global_route (after repair),-59.9,,9.4,0,,,
top-16-routed,hnsf_top,detail_route (routed parasitics before the ECO round),-81.5,,-17.0,0,0,,
top-16-routed,hnsf_top,eco (reroute of 3181 nets),-108.2,,-6.5,0,0,,
top-16-routed,hnsf_top,final,-108.2,,-6.3,0,0,,
top-16-signoff,hnsf_top,signoff (full run on the final database; DRC on 199 of 992 windows),-108.2,-3852.0,-6.3,0,0,7736,
top-17-tree,hnsf_top,detail_place (registered error event; new M8 and M9 grid),21.0,0.0,,,,,
top-17-tree,hnsf_top,cts (after repair; 2850 hold buffers),6.7,,9.5,,,,
top-17-tree,hnsf_top,global_route (before repair; stopped by STA-0100),-48.8,,-19.1,0,,,
top-17-tree,hnsf_top,global_route (after repair; second run),-16.2,,11.6,0,,,
bank-11-outline,hnsf_bank,cts (after repair; 53% outline),17.4,,13.3,,,,
bank-11-outline,hnsf_bank,global_route (after repair),7.0,,14.0,0,,,
bank-11-outline,hnsf_bank,detail_route (flow's extraction; eco round not needed),19.5,0.0,10.3,0,0,,
bank-11-outline,hnsf_bank,signoff (without --record; all checks but record pass),19.2,0.0,10.3,0,0,7840,13665
top-17-tree,hnsf_top,eco (stopped in its detailed route: 4261 nets routed again; 19542 violations after the first pass),,,,,19542,,
top-18-trial,hnsf_top,detail_place (300.8 x 300.2 um die; scan enable planned; placed bank views),22.7,0.0,,,,,
bank-11-outline,hnsf_bank,signoff (rebuilt with the top's scripts; --record),19.2,0.0,10.3,0,0,7840,13665
top-18-outline,hnsf_top,detail_place (53% banks; 300.8 x 300.2 um die),19.9,0.0,,,,,
top-18-outline,hnsf_top,cts (after repair; 1386 hold buffers; chains stitched by clock net),-5.6,,11.7,,,,
top-18-outline,hnsf_top,global_route (after repair),-23.8,,7.9,0,,,
bank-11-outline,hnsf_bank,eco (forced round on a copy; hold margin 14 ps; 51 hold buffers; full reroute),21.8,0.0,13.7,0,0,,
top-18-trial-feed,hnsf_top,global_route (after repair; raised-gate copies fed from a copy of the buffer ahead; not taken),-25.7,,7.2,0,,,
top-18-outline,hnsf_top,detail_route (first pass; the run ended with the machine),,,,,21655,,
top-19-gates,hnsf_top,cts (after repair; gate copies of 12 registers; 1937 hold buffers),13.5,,11.0,,,,
top-19-gates,hnsf_top,global_route (after repair; hold margin 12 ps),-300.7,,-52.4,0,,,
top-19-gates,hnsf_top,global_route (after repair; hold margin 4 ps; not taken),-244.0,,-59.1,0,,,
top-20-routed,hnsf_top,cts (after repair; gate copies of 20 registers; constant nets split),-3.6,,11.7,,,,
top-20-routed,hnsf_top,global_route (after repair; hold margin 4 ps),-35.6,,4.5,0,,,
top-20-routed,hnsf_top,detail_route (extracted),-41.8,,1.9,,0,,
top-20-routed,hnsf_top,eco (successor fields delayed; 103 hold buffers; 1729 nets routed again),-7.6,,4.9,,0,,
top-20-routed,hnsf_top,final (BIST fail bits delayed too; function changed by the scan restitching),-13.3,,6.6,,0,,
top-21-restitch,hnsf_top,cts (after repair; chains keep their last register),-3.6,,11.7,,,,
top-21-restitch,hnsf_top,global_route (after repair),-20.0,,6.2,0,,,
top-21-restitch,hnsf_top,detail_route (extracted),-20.9,,-0.7,,0,,
top-21-restitch,hnsf_top,eco (202 clock pins delayed; tree buffer sized up; 127 hold buffers; second route),15.8,,1.1,,214,,
top-21-restitch,hnsf_top,sign-off (setup and hold of the sign-off run),12.1,,-1.7,,214,,
top-22-clean-route,hnsf_top,eco (202 clock pins delayed; tree buffer sized up; 142 hold buffers; route stalled),11.8,,3.5,,211,,
top-22-clean-route,hnsf_top,eco clean-up (173 named nets routed again),11.5,,7.1,,0,,
top-22-clean-route,hnsf_top,sign-off (setup and hold of the sign-off run),12.4,,7.3,,0,,
release-1.0-clean,hnsf_top,cts (after repair),-3.6,,11.7,,,,
release-1.0-clean,hnsf_top,global_route (after repair),-22.9,,3.9,0,,,
release-1.0-clean,hnsf_top,detail_route,-32.9,,-12.2,,0,,
release-1.0-clean,hnsf_top,eco round 1 (142 hold buffers),1.3,,-1.7,,0,,
release-1.0-clean,hnsf_top,eco settling round,4.8,,4.2,,0,,
release-1.0-clean,hnsf_top,sign-off (setup and hold of the sign-off run),4.8,,4.5,,0,,51526
release-1.0-clean,hnsf_bank,sign-off (setup and hold of the sign-off run),19.2,,10.3,,0,,15374
release-1.1-base,hnsf_top,final (release 1.0 built from an empty folder by make -j5 signoff),9.6,,7.7,0,0,,51636
release-1.1-base,hnsf_top,sign-off (setup and hold of the sign-off run),10.2,,7.7,,0,,51636
release-1.1-base,hnsf_bank,sign-off (setup and hold of the sign-off run),19.8,,10.2,,0,,15375
release-1.1-eco-1,hnsf_top,functional ECO final (match taken from the error log's inverter),-193.7,,7.7,,0,,
release-1.1-eco-2,hnsf_top,functional ECO final (match taken where first there; synthesis's sizes),-34.3,,7.7,,0,,
release-1.1-eco-3,hnsf_top,functional ECO final (new cells LVT at the next drive),9.5,,7.7,,0,,
release-1.1,hnsf_top,sign-off (setup and hold of the sign-off run),8.9,,7.7,,0,,51644
release-1.1,hnsf_bank,sign-off (setup and hold of the sign-off run),19.8,,10.2,,0,,15375
release-1.3,hnsf_top,detail_place (ideal clock),22.8,,,,,,
release-1.3,hnsf_top,cts (after repair),14.8,,10.0,,,,
release-1.3,hnsf_top,global_route (after repair),0.4,,1.2,0,,,
release-1.3,hnsf_top,route (extracted),-42.6,,-7.8,,2,,
release-1.3,hnsf_top,eco (after the buffering round),-50.8,,2.0,,0,,
release-1.3,hnsf_top,final (after the path stage),0.24,,7.1,,0,,56402
release-1.3,hnsf_top,sign-off (setup and hold of the sign-off run),0.24,,7.4,,0,,56402
release-1.3,hnsf_bank,sign-off (setup and hold of the sign-off run),14.5,,9.2,,0,,15406
