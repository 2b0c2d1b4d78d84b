run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001-flow-bringup,2026-12-21,645ad96,place (throwaway top),,,,,,,
002-first-placement,2026-12-21,ec67ccb,place,17.0,0.0,,,,48405,80790
003-output-east,2026-12-21,c4ba63e,place,10.1,0.0,,,,48412,81068
004-pin-channels,2026-12-21,1efd447,place,22.1,0.0,,,,48521,81177
005-first-route,2026-12-21,63616be,route (211 router violations),-2.3,-2.3,0.6,1276,211,49825,94441
006-wider-channels,2026-12-21,63616be,route,16.5,0.0,1.7,434,0,49674,92779
007-signoff-timing,2026-12-21,a7ad9bb,finish,1.9,0.0,3.1,39,0,49617,91907
008-first-signoff,2026-12-21,a7ad9bb,signoff (FAIL: ir clocks electrical record),17.5,0.0,2.0,39,0,49617,91907
010-clock-slew-scan-ends,2026-12-21,dbd8906,signoff clocks electrical slack (FAIL: setup/func/SS),-0.9,-3.7,4.9,47,0,49788,93118
009-power-grid,2026-12-21,11c7139,signoff power ir grid on build/ir2 (ir pass 1.48%; south row turned; 365e417 undoes the turn),3.5,0.0,8.3,54,0,49674,90855
011-fft-input-hold-padding,2026-12-21,365e417,finish without the trim (setup slow open; the trim failed hold fast at route and is not committed),-19.6,-129.1,0.6,6,0,49691,
013-hold-eco,2026-12-21,9a7bd0c,signoff slack on the eco stage of 870863c (slack pass on every item; fails only on the two stale pending rows for hold at FF),28.6,0.0,3.1,14,0,49621,
012-final-signoff,2026-12-21,870863c,"signoff (FAIL: slack, one hold end at -0.29 ps)",28.6,0.0,-0.29,14,0,49621,90752
014-placement-density,2026-12-21,6b73ff2,route (place_density 0.64; not adopted),4.8,,,48,,49688,
014-placement-density,2026-12-21,4a9451b,route (stronger cell inflation; not adopted),5.3,,,13,,,
015-recovered-signoff,2026-12-21,6b73ff2,"signoff on the recover stage (FAIL: electrical, one slew 324.6 ps at SS)",28.6,0.0,3.1,14,0,49621,90753
015-recovered-signoff,2026-12-21,a2e24fe,signoff on the recover stage (SIGNOFF PASS),28.6,0.0,3.1,14,0,49621,90753
014-placement-density,2026-12-21,6776a24,route (density screens in the band; not adopted; hold -0.4 ps at FF),3.9,,-0.4,6,,,
016-overflow-at-channel-mouths,2026-12-21,ed96c3a,route (no M2 rails; not adopted),16.4,0.0,-5.6,14,0,49660,
016-overflow-at-channel-mouths,2026-12-21,ed96c3a,route (padding of cells with seven inputs or more; not adopted),9.3,0.0,9.1,11,0,49656,
016-overflow-at-channel-mouths,2026-12-21,ed96c3a,route (both; not adopted),-1.4,-2.7,4.6,16,0,49701,
017-release-signoff,2026-12-21,231910e,signoff --release on the recover stage (SIGNOFF PASS),28.6,0.0,3.1,14,0,49621,90753
016-overflow-at-channel-mouths,2026-12-21,0255d95,route (no cells in 4 um aprons at the channel mouths; not adopted),3.7,0.0,3.2,32,0,49838,
016-overflow-at-channel-mouths,2026-12-21,0255d95,route (no cells in 8 um aprons; not adopted),12.1,0.0,5.9,29,0,49796,
016-overflow-at-channel-mouths,2026-12-21,0255d95,route (at most 50% cells in 8 um aprons; not adopted),14.0,0.0,7.2,12,0,49785,
016-overflow-at-channel-mouths,2026-12-21,ed96c3a,global route only on run 015's clock-tree database (200 rerouting rounds; not adopted),,,,10,,,
016-overflow-at-channel-mouths,2026-12-21,ed96c3a,global route only on run 015's clock-tree database (M4 cut by 5% instead of 15%; not adopted),,,,2,,,
016-overflow-at-channel-mouths,2026-12-21,0255d95,global route only on run 015's clock-tree database (no rail via stacks under every second M5 strap east of x = 86 um; probe),,,,6,,,
018-grid-reserve-channels,2026-12-21,f527daf,route (M5 straps every 10.8 um; not adopted),12.0,0.0,5.6,21,0,49707,
018-grid-reserve-channels,2026-12-21,f527daf,route (M5 every 10.8 um and M4 cut by 5%; not adopted),13.5,0.0,6.4,17,0,49699,
018-grid-reserve-channels,2026-12-21,f527daf,route (M4 cut by 5% instead of 15%; not adopted),21.5,0.0,3.9,4,0,49613,
018-grid-reserve-channels,2026-12-21,f527daf,route (pin channels of 19.08 um and M4 cut by 5%; not adopted),8.3,0.0,-3.8,18,0,49806,
018-grid-reserve-channels,2026-12-21,f527daf,route (pin channels of 20.16 um and M4 cut by 5%; not adopted),11.1,0.0,8.0,107,0,50007,
018-grid-reserve-channels,2026-12-21,f527daf,route (pin channels of 20.16 um; not adopted),13.8,0.0,-1.9,200,0,49988,
018-grid-reserve-channels,2026-12-21,c1344b3,global route only on run 015's clock-tree database (no rail via stacks 8 um either side of each channel mouth and 6 um into the band; probe),,,,15,,,
018-grid-reserve-channels,2026-12-21,c1344b3,global route only on run 015's clock-tree database (the same and M4 cut by 5%; probe),,,,2,,,
018-grid-reserve-channels,2026-12-21,c1344b3,global route only on run 015's clock-tree database (no rail via stacks 12 um either side and 10 um deep; probe),,,,7,,,
019-release-signoff-final,2026-12-21,55c1361,signoff --release on the recover stage (SIGNOFF PASS),28.6,0.0,3.1,14,0,49621,90753
020-column-slots,2026-12-21,0882407,"route (weight_slots {0 1 2} {3 4 5}, 8 threads; adopted in 7eb0a91)",31.3,0.0,9.1,1,0,49734,
020-column-slots,2026-12-21,0882407,"route (weight_slots {0 1 2} {3 4 5}, 4 threads; same placement)",31.3,0.0,9.1,1,0,49734,
020-column-slots,2026-12-21,0882407,"route (weight_slots {0 1 3} {2 4 5}; not adopted; hold -1.3 ps at FF)",6.4,0.0,-1.3,1,0,49646,
020-column-slots,2026-12-21,0882407,route (macro registers and wrappers held to their pin channels; not adopted),12.2,0.0,8.0,60,0,49692,
020-column-slots,2026-12-21,0882407,route (word registers held to their pin channels; not adopted),28.3,0.0,7.3,46,0,50102,
020-column-slots,2026-12-21,7eb0a91,signoff --record on the recover stage (SIGNOFF PASS),27.7,0.0,8.7,1,0,49734,91937
021-release-signoff,2026-12-21,7f7385a,signoff --release on the recover stage (SIGNOFF PASS),27.7,0.0,8.7,1,0,49734,91937
022-full-adder-arcs-last-track,2026-12-22,e88a9c1,route (second hold repair with scan_en held at 0; setup on the global routes; stage check failed on hold; not adopted),27.4,,-14.6,1,,,
022-full-adder-arcs-last-track,2026-12-22,e88a9c1,recover (hold ECO of nine buffers after full adders; setup and hold under the functional constraints; not adopted),7.4,,9.1,1,,,
022-full-adder-arcs-last-track,2026-12-22,e88a9c1,recover (as above with recovery judged under the functional constraints; stage check failed on setup; not adopted),-84.3,,,1,,,
022-full-adder-arcs-last-track,2026-12-22,e88a9c1,route (global router given its 50 rounds; setup on the global routes; not adopted),29.4,,,1,,,
022-full-adder-arcs-last-track,2026-12-22,e88a9c1,route (global router without timing weights as a probe; setup on the global routes),18.6,,,1,,,
022-full-adder-arcs-last-track,2026-12-22,e88a9c1,route (south row turned over to R180 and MX; setup on the global routes; not adopted),7.0,,,14,,,
022-full-adder-arcs-last-track,2026-12-22,bf3a56d,route (M6 straps 0.160 um wide; setup on the global routes; not adopted),9.7,,,1,,,
023-release-signoff,2026-12-22,827ee6b,signoff --release on the recover stage (SIGNOFF PASS),27.7,0.0,8.7,1,0,49734,91937
024-south-row-lift,2026-12-22,2bcc81d,route (south row 1.08 um above the core's edge; setup on the global routes; not adopted),1.8,,,4,,,
024-south-row-lift,2026-12-22,2bcc81d,route (south row 0.54 um above the core's edge; route hold margin 10 ps; stage check failed on hold at FF; not adopted),17.9,,-2.3,0,0,,
024-south-row-lift,2026-12-22,2bcc81d,route (south row 0.54 um above the core's edge; route hold margin 15 ps; setup on the global routes),9.4,0.0,12.5,0,0,,
024-south-row-lift,2026-12-22,2bcc81d,recover (as above; stopped: worst setup fell 0.06 ps through two clock tree buffers),16.8,,9.4,0,,,
024-south-row-lift,2026-12-22,eba4d75,signoff --only slack and electrical on the recover stage (PARTIAL; both passed),9.35,,10.5,0,,49739,
024-south-row-lift,2026-12-22,8f8e411,recover (recovery also judged in the functional reading; flow's extraction),16.86,,9.44,0,,49739,
024-south-row-lift,2026-12-22,8f8e411,signoff --record on the recover stage (SIGNOFF FAIL: clock slew 62.1 ps at TT; figures not kept),9.35,0.0,10.5,0,0,,
024-south-row-lift,2026-12-22,8f8e411,signoff --only slack electrical clocks (tree leaves for 40 ps; slack failed at scan_in[10]; not adopted),-4.6,,,0,,,
024-south-row-lift,2026-12-22,8f8e411,signoff --only slack electrical clocks (each weight macro on a leaf of its own; slack failed at scan_in[11]; not adopted),-1.2,,,0,,,
024-south-row-lift,2026-12-22,8f8e411,signoff --only slack electrical clocks (macro leaves and functional setup repair at route; all three passed),12.0,,8.9,0,,,
024-south-row-lift,2026-12-22,8f8e411,route (macro leaves; functional setup repair; chain heads; leaves for 40 ps; stage check failed on setup; not adopted),-0.1,,,0,,,
024-south-row-lift,2026-12-22,75a7098,signoff --only slack electrical clocks (macro leaves; functional setup repair; chain heads; all three passed),21.0,,6.5,0,,,
024-south-row-lift,2026-12-22,95226bd,signoff --record on the recover stage (SIGNOFF PASS),21.0,0.0,6.5,0,0,49682,91583
025-release-signoff,2026-12-22,982c233,signoff --release on the recover stage (SIGNOFF PASS),21.0,0.0,6.5,0,0,49682,91583
026-functional-hold-eco,2026-12-22,41aaefc,recover (hold ECO on all 16 functional ends under 10 ps; functional setup +7.5 ps; not adopted),,,,,,,
026-functional-hold-eco,2026-12-22,a7dc186,signoff --only slack electrical clocks (15 ends padded; all three passed),21.0,,6.5,0,,,
026-functional-hold-eco,2026-12-22,a7dc186,signoff --record on the recover stage (SIGNOFF PASS),21.0,0.0,6.5,0,0,49683,91595
027-release-signoff,2026-12-22,67e46b9,signoff --release on the recover stage (SIGNOFF PASS),21.0,0.0,6.5,0,0,49683,91595
028-release-signoff,2026-12-22,fc69db1,signoff --release on the recover stage (SIGNOFF PASS),21.0,0.0,6.5,0,0,49683,91595
029-release-signoff,2026-12-22,5b7f3c0,signoff --release on the recover stage (SIGNOFF PASS),21.0,0.0,6.5,0,0,49683,91595
030-release-signoff,2026-12-22,78e807e,signoff --release on the recover stage (SIGNOFF PASS),21.0,0.0,6.5,0,0,49683,91595
031-release-1.0,2026-12-23,1b9632d,signoff --release on the recover stage (SIGNOFF PASS),21.0,0.0,6.5,0,0,49683,91595
032-release-1.1-eco,2026-12-23,886392e,signoff --record of signoff/dcmb_eco.toml on the ECO stage (SIGNOFF PASS),17.6,0.0,6.5,,0,,91752
033-release-1.0-1.1,2026-12-23,6e3aae3,signoff --release of both releases (SIGNOFF PASS dcmb and dcmb_eco),17.6,0.0,6.5,,0,,91752
032-eco-attempt-0,2026-12-23,working tree before cb8a261,signoff of signoff/dcmb_eco.toml stopped by hand to add the slower flavors for new cells (60 new SLVT cells),,,,,,,
032-eco-attempt-1,2026-12-23,working tree before cb8a261,signoff of signoff/dcmb_eco.toml stopped after power and ir ERROR (new cells and nets with equal names),,,,,,,
032-eco-attempt-2,2026-12-23,working tree before cb8a261,signoff of signoff/dcmb_eco.toml stopped after frozen FAIL (6 old cells moved one site),,,,,,,
032-eco-attempt-3,2026-12-23,cb8a261,signoff of signoff/dcmb_eco.toml stopped after parasitics FAIL (39 nets of the new flops open to the extractor),,,,,,,
034-dcmb8-place,2026-12-23,working tree on 91d363f,place of dcmb8 (first one-lane RTL; 46313 synthesized cells),18.8,0.0,,,,,51223
035-dcmb8-route,2026-12-23,working tree on 91d363f,route of dcmb8 stopped at global route (2 tracks over under the middle pin channel),31.8,,,2,,,
036-dcmb8-route,2026-12-23,working tree on 91d363f,route and finish of dcmb8 (final one-lane RTL; 45892 synthesized cells; M4 reserve 5%; flow extraction),24.8,0.0,10.7,0,0,26790,57772
037-dcmb8-recover,2026-12-23,working tree on 91d363f,hold ECO (15 buffers) and leakage recovery of dcmb8; figures from signoff --only timing and layout (power and IR drop did not run on the old cases),33.3,0.0,10.7,0,0,26791,57787
038-dcmb8-recover,2026-12-23,working tree on 91d363f,hold ECO (17 buffers) and leakage recovery of dcmb8; figures from signoff --only timing and layout (SIGNOFF PARTIAL; 14 passed),33.3,0.0,10.7,0,0,26791,57789
038-dcmb8-mutants-1,2026-12-23,working tree on 14d192a,signoff --only bench mutants coverage of a scratch copy of the patched tree (4 survivors left 2: edges interleaved and group_switch extended),,,,,,,
038-dcmb8-mutants-2,2026-12-23,working tree on c935268,signoff --only bench mutants coverage of a scratch copy with the released check (survivor 17 caught; only 108 left),,,,,,,
039-dcmb8-signoff,2026-12-23,82d12ac,signoff --record of dcmb8 on the recovered layout (SIGNOFF PASS dcmb8),33.3,0.0,10.7,0,0,,57789
040-release-1.2,2026-12-23,1f457eb,signoff --release of releases 1.0 1.1 and 1.2 (SIGNOFF PASS dcmb dcmb_eco and dcmb8),33.3,0.0,10.7,0,0,,57789
041-dcmb8-reset,2026-12-23,working tree on 0537758,signoff --record of dcmb8 with the AXI reset mend (SIGNOFF PASS dcmb8),9.1,0.0,9.8,0,0,,57559
041-dcmb-route-1,2026-12-23,working tree on 0537758,route stage of dcmb with the AXI reset mend: no detailed route (12 tracks over after hold repair),17.8,,,12,,,
041-dcmb-route-2,2026-12-23,scratch copy of the working tree,route stage with routability-driven global placement at 4 threads (7 tracks over),0.0,,,7,,,
041-dcmb-route-3,2026-12-23,scratch copy of the working tree,route stage with strips x 168 to 200 um at 50% at 4 threads (1 track over),1.7,,,1,,,
041-dcmb-route-3b,2026-12-23,scratch copy of the working tree,route stage with strips x 160 to 200 um at 50% at 4 threads (no overflow; 3042 buffers in the last hold repair),0.7,,,0,,,
041-dcmb-route-4,2026-12-23,scratch copy of the working tree,route stage with strips x 160 to 204 um at 40% at 4 threads (no overflow; 2 hold buffers over the slew limit after detailed routing),1.9,,,0,,,
042-dcmb-reset,2026-12-23,working tree on 60ba6be,signoff --record of dcmb (release 1.0) with the AXI reset mend (SIGNOFF PASS dcmb),19.6,0.0,1.0,0,0,,92371
043-eco-reset,2026-12-23,working tree on 60ba6be,signoff --record of release 1.1's ECO with the AXI reset mend (SIGNOFF PASS dcmb_eco),19.2,0.0,0.9,0,0,,92521
044-release-reset-mend,2026-12-24,48ef606,signoff --release of releases 1.0 1.1 and 1.2 with the AXI reset mend (SIGNOFF PASS dcmb dcmb_eco and dcmb8),19.6,0.0,1.0,0,0,,92371
041-scan-released,2026-12-23,a2d16c0,scan shift of the three released hand-off netlists on a build that reproduced the release checksums (16 chains each; no mismatch),,,,,,,
042-dcmb-route-5,2026-12-23,working tree on 0537758,route stage of dcmb with the 40% strips at 8 threads: stage check failed (2 hold buffers at 375 and 370 ps slew),1.9,,,0,,,
042-dcmb-eco-1,2026-12-23,working tree on 0537758,SATURATED ECO on the new recovered layout: stage check failed (23 pins at 327 ps slew on the tapped reset net),11.5,,2.6,0,,,
045-views-old,2026-12-24,0a529d4,hand-off step with the minimum-period check on release 1.0's recovered layout as it stood: failed (clk 732.88 ps over 732.422),-0.5,,,,,,
045-recover-old,2026-12-24,working tree on eab7583,recovery with the faster-flavor step on the eco stage of 0a529d4's build (6 swaps; functional reading -0.46 to 20.43 ps; not signed off),20.4,,2.6,,,,
045-dcmb-route-1,2026-12-24,working tree on 0c79fc8,route stage of dcmb with the FFT ready mend: stage check failed (hold -1.4 ps at FF at a buffer macro's read address after detailed routing),2.5,,-1.4,0,,,
045-dcmb-route-2,2026-12-24,working tree on 0c79fc8,route stage with a second hold repair after the slew-margin design repair (passed; 15.0 ps hold at global route),2.5,,15.0,0,,,
045-dcmb-recover,2026-12-24,working tree on 0c79fc8,recovered layout of dcmb (6 faster-flavor swaps; functional reading -6.01 to 9.66 ps; slow model clk 722.76 ps),17.7,,7.3,0,,,
045-dcmb8-recover,2026-12-24,working tree on 0c79fc8,recovered layout of dcmb8 (no faster-flavor swap; functional reading 30.02 ps; slow model clk 703.10 ps),30.0,,3.9,0,,,
045-dcmb-fft-ready,2026-12-24,working tree on 0d06697,signoff --record of dcmb (release 1.0) with the FFT ready mend (SIGNOFF PASS dcmb),10.2,0.0,6.6,0,0,,93397
046-eco-fft-ready,2026-12-24,working tree on 0d06697,signoff --record of release 1.1's ECO with the FFT ready mend (SIGNOFF PASS dcmb_eco),10.2,0.0,6.6,0,0,,93553
047-dcmb8-fft-ready,2026-12-24,working tree on 0d06697,signoff --record of dcmb8 with the FFT ready mend (SIGNOFF PASS dcmb8),28.4,0.0,3.6,0,0,,57943
048-release-fft-ready,2026-12-24,fa91e38,signoff --release of releases 1.0 1.1 and 1.2 with the FFT ready mend (SIGNOFF PASS dcmb dcmb_eco and dcmb8),10.2,0.0,6.6,0,0,,93397
