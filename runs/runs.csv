run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,db_sha256,note
synth-1,2026-12-20,ae7e00c,boldo_tile,synthesis,,,,,,3111.9,,"COLUMNS 4: 23,250 cells, chosen"
synth-2,2026-12-20,ae7e00c,boldo_tile,synthesis,,,,,,2504.6,,"COLUMNS 2: 18,047 cells, for comparison"
synth-3,2026-12-20,c8b45ea,boldo_sce,synthesis,,,,,,6954.5,,"56,485 cells (49,584 without buffers and ties)"
place-1,2026-12-20,c8b45ea,boldo_tile,placement,-10.5,-605.0,,,,3355.6,,scan_en timed at speed
place-2,2026-12-20,fca8d76,boldo_sce,placement,-465.1,-1658686.1,,,,7973.4,,scan_en timed at speed; load to issue path -188 ps
place-3,2026-12-20,78de77d,boldo_sce,placement,1.1,0.0,,,,,,scan_en held in func; loader end flags registered
place-4,2026-12-20,78de77d,boldo_tile,placement,5.0,0.0,,,,,,scan_en held in func
cts-1,2026-12-20,fca8d76-dirty,boldo_tile,clock tree,-9.9,-186.1,9.5,,,3674.6,,"scan_en behind placement's buffer chains, six deep; 2,177 hold buffers"
cts-2,2026-12-20,fca8d76-dirty,boldo_tile,clock tree,2.5,0.0,9.5,,,3677.8,,"scan_en tree by location, 6 branches and 143 leaves"
route-1,2026-12-20,fca8d76-dirty,boldo_tile,routing,10.8,0.0,5.5,0,0,3679.7,,extracted; detailed routing 32.0 min on 8 threads; SPEF lost the scan enable nets (name clash)
cts-3,2026-12-20,95fecab-dirty,boldo_tile,clock tree,-5337.6,,,,,,,stopped: remove_buffers with an empty list removed all 936 buffers
cts-4,2026-12-20,95fecab-dirty,boldo_tile,clock tree,0.5,0.0,10.0,,,3688.7,,"scan_en held in func; 2,332 hold buffers"
route-2,2026-12-20,95fecab-dirty,boldo_tile,routing,12.5,0.0,2.7,0,0,3691.7,,extracted; detailed routing 24.5 min on 8 threads
finish-1,2026-12-20,819304d-dirty,boldo_tile,finish,12.5,0.0,2.7,,,3669.7,,"fill, final files, GDS and views; area without taps and fill"
signoff-1,2026-12-20,01191fb-dirty,boldo_tile,sign-off,6.1,0.0,6.4,,0,3669.7,,"stopped on configuration: memory models, unread inputs"
signoff-2,2026-12-20,01191fb-dirty,boldo_tile,sign-off,6.1,0.0,6.4,,0,3669.7,,"FAIL, gatesim only (bench counts result beats in reset); IR 0.33%, 8.26 mW"
signoff-3,2026-12-20,486d289,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,,"SIGNOFF PASS, 27 checks; IR 0.33%, 8.26 mW"
clone-1,2026-12-20,396776e,boldo_sce,register cloning,-40.7,-126.3,,,,8085.5,,"ideal clocks; 433 copies, 705 buffers removed; most loads after 24"
cts-5,2026-12-20,d287511,boldo_sce,clock tree,-69.0,-2894.4,11.0,,,9050.8,,"scan_in into the west tiles at the port budget; 4,961 hold buffers, 1,256 clock buffers"
route-3,2026-12-21,d287511,boldo_sce,global route,,,,20054,,9050.8,,"stopped: 52% utilization, bands and center full; five rounds, adjustment 0.25"
cts-6,2026-12-21,1d2e828,boldo_sce,clock tree,-171.8,-676.7,11.4,,,9114.0,,40%; scan_in into the west tiles at the port budget
route-4,2026-12-21,1d2e828,boldo_sce,global route,,,,12812,,9114.0,,"stopped: 40%, control logic spread into the west band; five rounds"
place-5,2026-12-21,ebc0781,boldo_sce,placement,25.3,0.0,,,,7891.4,,density from the center column's control logic (43.6%); chain heads at the east end
clone-2,2026-12-21,ebc0781,boldo_sce,register cloning,-173.6,-344.3,,,,8049.2,,ideal clocks; chain heads' 600 um wires not yet buffered; 433 copies
cts-7,2026-12-21,ebc0781,boldo_sce,clock tree,0.6,0.0,10.1,,,8996.3,,"4,696 hold buffers, 1,246 clock buffers"
route-5,2026-12-21,ebc0781,boldo_sce,global route,,,,1548,,8996.3,,"stopped after 19 extra rounds: map buffers' pin channel; five rounds, adjustment 0.25"
place-6,2026-12-21,507913e,boldo_sce,placement,29.2,0.0,,,,7888.9,,24 um map channel; 8 threads from here
clone-3,2026-12-21,507913e,boldo_sce,register cloning,-179.5,-346.5,,,,8047.1,,ideal clocks; chain heads' wires not yet buffered; 433 copies
cts-8,2026-12-21,507913e,boldo_sce,clock tree,0.6,0.0,10.6,,,9086.5,,"5,015 hold buffers, 1,233 clock buffers"
route-6,2026-12-21,507913e,boldo_sce,routing,-14.1,-224.4,-14.9,0,0,9470.5,,extracted; 0 overflow after 8 extra rounds at 0.15; detailed routing 35.9 min on 8 threads
eco-1,2026-12-21,507913e,boldo_sce,ECO,,,,0,,,,stopped: DRT-1231 on an untouched pin after 459 hold buffers and 21 repair buffers
signoff-4,2026-12-21,507913e,boldo_sce,sign-off,-13.1,,-14.9,0,,9470.5,,"routed top before the ECO; gatesim, equiv, slack, electrical, clocks, ir open"
eco-2,2026-12-21,1238380,boldo_sce,ECO,-11.2,-22.3,0.1,0,0,9505.4,,"extracted; every signal net routed again, 37.7 min on 8 threads; 459 hold buffers"
finish-2,2026-12-21,1238380,boldo_sce,finish,-11.2,-22.3,0.1,,,9505.4,,"fill, final files, GDS with the tile's layout; fanout at most 24"
signoff-5,2026-12-21,1d5ff0b,boldo_sce,sign-off,-11.2,-22.3,-8.3,0,0,9362.6,,"FAIL: stale pending rows (gatesim, drc, record); open equiv, rtl, ir, slack, clocks, electrical, levels; 187.6 mW"
signoff-6,2026-12-21,acb4133,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,,"SIGNOFF PASS, 26 checks, at the frozen RTL; IR 0.33%, 8.26 mW"
signoff-7,2026-12-21,bbfd4a6,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,,"SIGNOFF PASS, 27 checks, again after the top RTL gained its scan head registers; tile layout unchanged"
signoff-8,2026-12-21,6f952fb,boldo_sce,sign-off,7.2,0.0,-9.0,0,0,9472.2,,"SIGNOFF FAIL only on stale pending rows (equiv, rtl, ir, levels now pass); open slack (hold -7.9 SS, -9.0 FF), clocks (port skew, slew at TT), electrical (8 pins 344 ps); IR passes"
touchup-1,2026-12-21,7a986c7,boldo_sce,touch-up ECO,-7.4,-169.4,-19.0,0,0,9665.5,,hold at SS +8.3 ps; fast hold -19.0 ps on a scan path repaired on stale parasitics; 687 hold buffers
signoff-9,2026-12-21,6535cdd,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,,"SIGNOFF PASS, 27 checks, on the tile rebuilt from synthesis on a new machine; the same figures as signoff-7"
route-7,2026-12-21,a273c83,boldo_sce,routing,-45.8,,-35.9,0,0,9494.2,,"extracted; the same inputs as route-6 on a replaced machine routed differently (slow setup -45.8 ps, fast hold -35.9 ps); -2.1 ps setup and -30.3 ps hold after the global-route repair; detailed routing 37.0 min on 8 threads; the build went with the machine"
eco-3,2026-12-21,a273c83,boldo_sce,ECO,-0.4,,-8.3,0,0,9525.7,,extracted; hold -0.9 ps at SS and -8.3 ps at FF; detailed routing 35.7 min; the closing stage after it had not finished when the machine was replaced
signoff-10,2026-12-21,937c9f8,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,,"SIGNOFF PASS, 27 checks, on the tile rebuilt from synthesis on another new machine; the same figures as signoff-9"
place-7,2026-12-21,937c9f8,boldo_sce,placement,0.6,0.0,,,,7871.7,,"rebuilt from synthesis on a new machine; 55,398 cells, 40.6%; differs from place-6 of the same inputs"
clone-4,2026-12-21,937c9f8,boldo_sce,register cloning,0.4,0.0,,,,8039.7,,"ideal clocks; 462 copies, 724 buffers removed"
cts-9,2026-12-21,937c9f8,boldo_sce,clock tree,0.2,0.0,6.9,,,9110.3,,"5,363 hold buffers, 1,234 clock buffers; shift hold -2.2 ps at FF after its repair"
route-8,2026-12-21,937c9f8,boldo_sce,routing,-69.2,-533.0,-20.1,0,0,9516.5,,"extracted; -172.3 ps at global route, -15.5 ps after its repair; hold -20.1 ps at SS and -11.6 ps at FF; detailed routing 79.3 min on 8 threads"
eco-4,2026-12-21,3ea109d,boldo_sce,ECO,-1.2,-1.7,-9.6,0,0,9574.0,,"extracted; hold -1.5 ps at SS and -9.6 ps at FF; 56 shift and 689 func cells added, 27 clock buffers upsized; every signal net routed again, 59.6 min on 14 threads (ROUTE_THREADS=14 on make's command line)"
close-1,2026-12-22,9b3b135,boldo_sce,closing ECO,-65.9,,-33.7,0,0,,,"round 1 only, extracted: hold -18.0 ps at SS, -28.6 ps at TT, -33.7 ps at FF, against -1.2 ps setup and -9.6 ps hold before it; 4 port registers moved, 9 clock leaves split, 13 data nets sized, 204 hold endpoints; every data net routed again with the clock nets kept, about 49 min on 14 threads; round 2 was not run to its end"
chains-1,2026-12-22,f10330c,boldo_sce,clock tree,-263.6,-3566.0,10.0,,,8739.4,2f9e5a991db54fc7,"trial on cts-9's clone-stage database (40%): chains stitched again in depth-first runs of the tree; 11 scan inputs short of hold after the tree against 2,402, 1,325 hold cells against 5,363; func setup fails on an unbuffered 600 um scan wire from u_tile_0; not kept"
chains-2,2026-12-22,c82c841,boldo_sce,clock tree,0.1,0.0,9.1,,,8794.6,15253dd319d3ce98,"trial on cts-9's clone-stage database (40%): stripes of whole leaves, depth first, scan wires repaired; 32 scan inputs short of hold after the tree, 1,389 hold cells, 61,985 cells; 315.7 um2 less than cts-9"
chains-3,2026-12-22,5148bfc,boldo_sce,clock tree,0.1,0.0,9.1,,,8794.9,b074fa8997798cdd,"trial on cts-9's clone-stage database (40%): stripes cut from leaves in exact sixteenths, depth first; 33 scan inputs short of hold after the tree, 1,393 hold cells; scan shift check PASS on the tree stage's netlist; chains-2's whole-leaf stripes failed that check on chain length"
place-8,2026-12-22,4ab32ee,boldo_sce,placement,34.5,0.0,,,,7821.7,9dec93cb338e90be,"52% outline (648.0 x 129.6 um), first attempt; sorter 766 um2 in the east band, loader 352 and issue 230 in the west band"
cts-10,2026-12-22,c82c841,boldo_sce,clock tree,0.7,0.0,9.6,,,8681.6,c4c7190b3153a00c,"52%, first attempt, chains along the tree (second version); 1,098 hold buffers, 61,077 cells"
groute-1,2026-12-22,c82c841,boldo_sce,global route,,,,10961,,,,"52%, first attempt: five rounds at 0.25 in a session of its own; 9,851 in the west wing; 1,573 at 0.15; the flow's stage at 0.15 stopped after 16 extra rounds"
place-9,2026-12-22,6f6ebff,boldo_sce,placement,31.5,0.0,,,,7804.9,5eaddc577790d203,"52%, second attempt: bands at 25% density in global placement; sorter 215 um2 in the east band, the rest of the center's logic in the center"
cts-11,2026-12-22,6871be3,boldo_sce,clock tree,-17.9,,7.9,,,8719.8,3d094492429a355d,"52%, second attempt's placement with the tree stage of 6871be3 (fitted signal RC, 30 ps setup margin); 1,653 hold buffers; an earlier tree stage stopped in legalization (DPL-0036)"
groute-2,2026-12-22,6871be3,boldo_sce,global route,,,,3385,,,,"52%, second attempt: five rounds at 0.25; 2,923 in the map buffers' pin channel and below it, 446 in the west wing"
place-10,2026-12-22,c21fd73,boldo_sce,placement,9.6,0.0,,,,7844.6,08c2976ef5d0cfd4,"52%, second attempt with the fitted signal RC in placement and cloning"
cts-12,2026-12-22,6871be3,boldo_sce,clock tree,-20.6,-353.7,7.0,,,8614.0,91197c37c5266284,"52%: 875 hold buffers, 60,188 cells; 42 clock gates placed at their registers, 50 port registers moved up a branch"
groute-3,2026-12-22,6871be3,boldo_sce,global route,,,,722,,,,"52%, from cts-12: five rounds at 0.25; 907,734 um of wire; 388 in the west band, 220 in the center"
close-2,2026-12-22,3bd38bd,boldo_sce,closing ECO,3.9,,3.6,0,0,9590.0,bf0648854dd3013b,"trial on eco-4's database (40%), only changed nets routed again: round 1 491 nets, round 2 61 nets, 0 named by the router; hold +8.1 SS, +7.9 TT, +3.6 FF; 55 to 61 min of detailed routing a round on 4 threads; stage ended with status 1 on its last report line"
place-11,2026-12-22,d8f0226,boldo_sce,placement,-0.2,-0.2,,,,7877.1,2e9919d01e2a6ee4,"52%, third attempt: the map buffers' pin channel widened to 32 um and held at 20% density in global placement"
cts-13,2026-12-22,d8f0226,boldo_sce,clock tree,-213.0,-493.3,-1.1,,,8729.2,869b609c4561a0b9,"52%, third attempt: 1,169 hold buffers, 61,167 cells; worst path from ld_data through the port path's hold buffers"
groute-4,2026-12-22,d8f0226,boldo_sce,global route,,,,4643,,,,"52%, third attempt: five rounds at 0.25; channel clear, 3,230 in the center among the west bank pairs and the loader; 1,019,594 um; not kept"
groute-5,2026-12-22,6871be3,boldo_sce,global route,-400.4,-84618.9,-167.1,0,,,,"52%, the flow's stage on cts-12: no overflow after 22 extra rounds at 0.25, 1,021,964 um; timing before its repair; the repair found 2,208 hold endpoints and its legalization failed on 83 buffers (DPL-0036)"
groute-6,2026-12-22,b17024a,boldo_sce,global route,-626.7,-99503.4,-214.3,0,,,,"52%, on cts-12 in a session of its own at 4 threads, groute-5's settings: 24 extra rounds, 1,025,891 um; clock leaf nets detoured in the west band"
groute-7,2026-12-22,b17024a,boldo_sce,global route,-354.2,-68370.3,-115.7,0,,,,"52%, as groute-6 with -critical_nets_percentage 20: 22 extra rounds, 1,024,955 um; a spine leaf net at 318 ps slew"
groute-8,2026-12-22,b17024a,boldo_sce,global route,-87.3,-2198.3,-13.4,0,,,,"52%, as groute-7 with -resistance_aware: 22 extra rounds, 996,239 um; FF hold -3.3 ps; chosen for the stage"
groute-9,2026-12-22,b17024a,boldo_sce,global route,-134.0,-394.1,-21.2,563,,,,"52%, fourth attempt: tile abstract with M6 blocked only by the tile's 132 M6 shapes; five rounds at 0.25 in a session of its own; not kept"
groute-10,2026-12-22,9ba6ec5,boldo_sce,global route,-87.5,-2781.0,-13.1,0,,,,"52%, fourth attempt, the flow's stage: 34 extra rounds, 70 min, 990,608 um; its repair stopped with GRT-0183 on net15715; not kept"
groute-11,2026-12-22,9ba6ec5,boldo_sce,global route,-87.0,-1798.8,-12.9,0,,,,"52%, the flow's stage on the tree stage rebuilt from b17024a (placement identical to cts-12's): 22 extra rounds, 33 min, 995,257 um; its repair stopped with GRT-0183 on u_regs/net10020"
groute-12,2026-12-22,5f8da46,boldo_sce,global route,-87.0,-1798.8,-12.9,0,,,,"52%, as groute-11 with the critical-net share set to 0 for the repair: its repair_design stopped with GRT-0183 on the same net, u_regs/net10020"
groute-13,2026-12-22,5f8da46,boldo_sce,global route,-87.0,-1798.8,-12.9,0,,,f5a744c23c581e3d,"52%, as groute-11 with the repair left out (trial route.tcl, the next commit's but for its report text): 22 extra rounds, 995,257 um, 38.5 min; handed to detailed routing"
signoff-11,2026-12-22,b17024a,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,,"SIGNOFF PASS, 28 checks, with signoff 1.6d on the tile of signoff-10; goals now passes (die 6,115.4 um2 against 6,120); the same figures"
route-9,2026-12-22,d50dd21,boldo_sce,detailed route,-81.2,-2788.5,0.6,0,0,8614.0,0618f7dedc952592,"52% outline (648.0 x 129.6 um), first detailed route at 52%: groute-13 routed with 0 violations in 54.3 min on 14 threads (trial worktree; the flow pins 8), extracted: setup -81.2 ps SS, hold +0.6 ps SS, -3.8 ps FF; no ECO yet"
signoff-12,2026-12-22,3812096,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,0595c615911b7809,"SIGNOFF PASS, 28 checks, signoff 1.6d, on the tile rebuilt from synthesis into an empty build folder on a new machine; the same figures as signoff-11"
route-10,2026-12-22,3812096,boldo_sce,detailed route,-81.2,-2788.5,0.6,0,0,8614.0,0618f7dedc952592,"the whole flow rebuilt into an empty build folder on a new machine (make top-route): placement, global route and detailed route equal to place-10, groute-13 and route-9 by checksum; detailed routing 18.3 min on 14 threads (runs/build-repeat-2.rst)"
eco-5,2026-12-22,6b1793c,boldo_sce,ECO,-51.0,-2947.0,-21.6,0,0,8763.7,5c26430164a4c764,"52%, on route-10: hold +6.0 ps at SS and -21.6 ps at FF; 654 cells added, 120 resized, 6,410 nets routed again in 40.7 min on 14 threads; all 115 setup misses from ld_valid through three trunk hold cells (runs/boldo_sce-eco-5.rst)"
close-3,2026-12-22,4734daf,boldo_sce,closing ECO,-38.9,,-7.9,0,0,8844.7,a5bd7fd385bb759d,"52%, on eco-5: 51 hold cells off 35 input port trunks, two rounds, 1,175 and 3,197 nets routed again; hold +13.9 SS, +9.7 TT, -7.9 FF; 100 data pins over 305 ps at SS, 65 clock pins over 55 ps at TT (runs/boldo_sce-close-3.rst)"
signoff-13,2026-12-22,2cba61e,boldo_sce,sign-off,-46.2,-93.6,-23.7,0,0,8723.6,592c948185350917,"52% top after close-3: SIGNOFF FAIL, 25 passed; ir failed (VSS 2.72%), slack, clocks and electrical open; goals and record failed on the stale die-area row and recorded figures, both now updated; tile SIGNOFF PASS in the same make signoff; own checks pass but flat timing (runs/boldo_sce-signoff-4.rst)"
ir-1,2026-12-22,cfac3f0,boldo_sce,sign-off ir only,,,,,,,592c948185350917,"signoff run --only ir on signoff-13's final database (2cba61e) with the bump feed along each pad's length (flow/boldo_sce/bumps.tcl): VDD 1.35%, VSS 1.88% against 2.2% (runs/boldo_sce-ir-1.rst)"
groute-14,2026-12-22,cfac3f0,boldo_sce,global route,-310.1,-38992.4,-164.3,579,,,,"trial on place-10's tree: M2 to M6 blocked in the die margin beside the tiles, where 44 spine nets had detoured; 50 extra iterations, overflow 579 (M6 437); stopped before its repair, blockage not kept (runs/boldo_sce-groute-7.rst)"
close-4,2026-12-22,22bce30,boldo_sce,closing ECO,3.4,,3.7,0,0,8797.6,19ea4dfaae284dca,"52%, on eco-5: late port registers given leaf-buffer copies or larger leaf buffers instead of moves up the tree; two functional rounds (944 and 623 nets routed again), setup 3.4 ps SS, hold -8.6 ps FF; then the shift-mode session mended 2 endpoints, hold 3.7 ps FF in both modes (runs/boldo_sce-close-4.rst)"
signoff-14,2026-12-22,332df0d,boldo_sce,sign-off,-0.9,-2.2,3.7,0,0,8676.5,30eeed5b93e712f3,"make signoff THREADS=10 on close-4: tile SIGNOFF PASS; top SIGNOFF FAIL, 27 passed: ir passes (VSS 1.88%); slack open (setup -0.9 ps SS, 3 endpoints), clocks open (port skew 92.0 ps at scan_head_q[12], 37 clock pins over 60 ps), electrical open (8 pins, worst 620 ps); record failed on the new slack figures, now recorded (runs/boldo_sce-signoff-5.rst)"
close-5,2026-12-22,0b9989a,boldo_sce,closing ECO,7.7,,0.1,0,0,8802.0,6e6efbf3b15775ce,"fix step on close-4's functional database (7_2_close_fix ad8e484d): 17 late loader registers to nearby clk_regs leaves, 4 leaves split, 10 slow nets sized (6 with a buffer half-way), setup sized to an 8 ps margin, 18 hold endpoints; 95 nets routed again; then the shift session: 3 endpoints, 5 nets; setup 7.7 ps SS, hold 0.1 ps FF, 1 clock pin over 55 ps at TT (runs/boldo_sce-close-5.rst)"
signoff-15,2026-12-22,78cf2f1,boldo_sce,sign-off,4.3,0.0,2.0,0,0,8681.2,cfc7b18f268cc285,"make signoff THREADS=14 on close-5: tile SIGNOFF PASS; top SIGNOFF FAIL, 28 passed: setup +4.3 ps SS and hold +2.0 ps FF in both modes, ir and record pass; slack failed only on its now empty pending row (removed); clocks open (port skew 93.0 ps at the east scan head registers, 1 clock pin at 87.3 ps), electrical open (1 pin, 326.6 ps) (runs/boldo_sce-signoff-6.rst)"
eco-6,2026-12-23,bd4f79e,boldo_sce,timing ECO,,,,,,,,"rebuild from a clean clone at another path, empty build folder, make top-eco: tile and top equal by checksum up to placement; cloning gave the same design in another creation order (6c6a63d7), tree d9b56a4d, groute 4c6a3b0b, route -73.8 ps SS; the ECO's shift session inserted 552 repeaters on estimated wires and stopped with DPL-0036 on 89 of them (runs/build-repeat-3.rst)"
close-6,2026-12-23,c14b257,boldo_sce,closing ECO,8.5,,3.1,0,0,8812.3,5091b1d3c71c6c5a,"on close-4's functional database (a302035f, repeated by make): fix step b65b8cfd gives 4 groups of late port registers (the scan head registers among them) leaves of their own fed by 3 to 6 buffers from earlier tree nets, feeds wire13378_split by 5 buffers, 173 nets routed again; trim step 75dcc91a takes 3 delay cells out and mends 63 hold endpoints, 146 nets; shift session: nothing; port registers within -30.8..+33.1 ps of their mean, no clock pin over 55 ps at TT (runs/boldo_sce-close-6.rst)"
signoff-16,2026-12-23,3f854df,boldo_sce,sign-off,8.0,0.0,3.1,0,0,8691.2,a03f0858e529fec8,"make top-final then make signoff THREADS=14 on signoff-15's build, the closing stage run again in full (checksums equal to close-6's trial): tile SIGNOFF PASS (28); top SIGNOFF PASS (31): setup +8.0 ps SS, hold +3.1 ps FF both modes, port registers within 37.5 ps of their mean, clock pin slew 53.2 ps at TT, ir VSS 1.88%; every own check passes, flat timing hold +2.4 ps FF; pending list empty; not from an empty build folder (runs/boldo_sce-signoff-7.rst)"
eco-7,2026-12-23,2600e1f,boldo_sce,timing ECO,-7.2,-119.1,-25.9,0,0,8760.1,edcba9bc6b8d04ee,"clean clone of 0719e23 at another path, empty build folder: tile and top to placement equal to signoff-16's build; cloning d1b6bc28, tree eff3ab50/0d77953c, groute 612e7fc2, route bc5fb456 (-82.7 ps SS), all equal to a trial's; ECO first stopped on 11,672 violations kept by the router after a DRT-1231 stop, then ran its functional step again as a new process (3d000bd; the same database with make running the step again, 2600e1f): 1,240 nets routed again, 0 violations; hold is the FF figure (runs/boldo_sce-eco-7.rst)"
signoff-17,2026-12-23,52741dc,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,0595c615911b7809,"make signoff THREADS=14 in a clean clone beside the checkout, empty build folder, new machine: every tile stage equal by checksum to signoff-12's rebuild; SIGNOFF PASS, 28 checks, lock and goals among them (runs/boldo_sce-signoff-8.rst)"
close-8,2026-12-24,52741dc,boldo_sce,closing ECO,-4.7,,-9.5,0,0,8799.4,63c1618bd5d6c991,"signoff-17's closing stage on eco-7's database (edcba9bc): functional step as close-7, three attempts by make after two DRT-1231 stops, round 1 hold -59.8 ps FF, round 2 -9.5 ps FF with 156 delay cells; then the fix step stopped on DPL-0036 at a split clock buffer's copy and the run ended; figures and checksum are the functional step's (runs/boldo_sce-close-8.rst)"
signoff-17,2026-12-24,52741dc,boldo_sce,sign-off,,,,,,,,"make signoff from an empty build folder: tile PASS; top not signed off, since its closing stage stopped in the fix step's legalization (runs/boldo_sce-signoff-8.rst)"
signoff-18,2026-12-24,6e6f537,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,0595c615911b7809,"make signoff THREADS=14 in a clean clone, empty build folder, new machine: every tile stage equal by checksum to signoff-17; SIGNOFF PASS, 28 checks (runs/boldo_sce-signoff-9.rst)"
signoff-18,2026-12-24,6e6f537,boldo_sce,sign-off,11.5,,3.8,0,0,8694.5,c8409b85e87ef01b,"same run: top stages through the ECO equal to signoff-17 by checksum, closing stage with no DRT-1231 stop (7_2_close_func 76330cfe); SIGNOFF FAIL on clocks alone: port skew 61.3 ps at SS against 47.15, 11 loader registers on a leaf copy legalized 37 um from them; own checks all pass (runs/boldo_sce-signoff-9.rst)"
signoff-19,2026-12-24,8538b50,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,0595c615911b7809,"make signoff on signoff-18's build: tile unchanged, SIGNOFF PASS again, 28 checks (runs/boldo_sce-signoff-9.rst)"
signoff-19,2026-12-24,8538b50,boldo_sce,sign-off,12.9,,3.8,0,0,8694.1,197e0e38100377af,"make signoff on signoff-18's build, closing stage onwards redone (trim step moves late port registers to a nearer leaf): SIGNOFF PASS, 31 checks, port skew 31.2 ps at SS; every own check passes; not from an empty folder; 7_2_close_func 63c1618b, not signoff-18's 76330cfe (runs/boldo_sce-signoff-9.rst)"
signoff-20,2026-12-25,823537a,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,0595c615911b7809,"make signoff in a clean clone, empty build folder, new machine (tile built at 11a8d9a, same inputs): every tile stage equal by checksum to signoff-18; SIGNOFF PASS, 28 checks, at 8d0aff4 and again at 823537a (runs/boldo_sce-signoff-10.rst)"
signoff-20,2026-12-25,823537a,boldo_sce,timing ECO,-42.1,-769.1,-10.3,0,1,,546ff3caea9bf36c,"register port without reset on its crossing data, top rebuilt from synthesis: tree step stopped on DPL-0036 at 8d0aff4, fallback added (823537a); groute overflow 0, route 0 violations, -78.0 ps SS on extracted wires; ECO stopped twice on DRT-1231 and its third route left one M2 spacing violation (u_spine/_1446_ at map buffer 0), so the stage failed; WNS, TNS and hold are the ECO's figures before repair, the checksum the route's; no sign-off of the top (runs/boldo_sce-signoff-10.rst)"
eco-8,2026-12-25,9fecb9e,boldo_sce,timing ECO,,,,,18,,,"trial of the ECO's violation retry on signoff-20's build (make top-eco): shift step 3cb502f2 again; first attempt took the wires off the three listed nets and met no DRT-1231 stop; route at 18 violations after 28 iterations when the session ended; not finished (runs/boldo_sce-signoff-10.rst)"
signoff-21,2026-12-25,6727ef2,boldo_sce,timing ECO,-78.2,-262.5,-14.7,0,0,8864.9,481f1a7663134c9a,"make signoff at bb3a1d6 on signoff-20's build: ECO attempt 1 (70.9 min route) left the same M2 spacing violation at map buffer 0 and stopped; the resumed attempt of 6727ef2, run by hand from make's recipe on that attempt's database, blocked the memory's last M3 track and routed u_spine/_1446_ again in 8.0 min, 0 violations; figures on extracted wires (runs/boldo_sce-signoff-11.rst)"
signoff-21,2026-12-25,6727ef2,boldo_sce,closing ECO,-57.8,,,0,5,,,"make signoff on signoff-21's ECO database: closing stage's functional step, round 1, started at -57.8 ps setup at SS (3.1 ps after sizing), 175 hold endpoints under 8 ps; attempt 1 stopped on DRT-1231, attempt 2's route at 5 violations in its 52nd iteration (about 20 min an iteration) when stopped at 08:40; a rerun at 81d8fb3 reported 12 violations at its 15th iteration, all at u_tile_3's north edge 1.08 um from its north-east corner; no final database, no sign-off of the top (runs/boldo_sce-signoff-11.rst)"
signoff-21,2026-12-25,6727ef2,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,0595c615911b7809,"make signoff at bb3a1d6 and again at 6727ef2 on signoff-20's build: tile unchanged, SIGNOFF PASS, 28 checks (runs/boldo_sce-signoff-11.rst)"
signoff-22,2026-12-25,08ec728,boldo_sce,closing ECO,8.2,0.0,4.0,0,0,8897.2,49e3f4935802f2ae,"make top-close at 9686b00 on signoff-21's ECO database: functional step attempt 1 stopped on DRT-1231, attempt 2's route stopped at 25 iterations with 9 violations at u_tile_3's north-east corner and wrote its routed database; attempts 3 and 4 (5c8c877, b66fdf8) were trials of the resumed route, the fourth stopped on its -1035 ps timing; attempts 3 on run by hand at 08ec728 on attempt 2's database: 134 nets on new guides, 0 violations; fix, trim and shift steps 0 violations each; figures are the finishing report's on extracted wires (setup SS, hold FF); content stamp written by hand (runs/boldo_sce-signoff-12.rst)"
signoff-22,2026-12-25,52fe000,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,0595c615911b7809,"make signoff on signoff-21's build, twice: tile unchanged, SIGNOFF PASS, 28 checks (runs/boldo_sce-signoff-12.rst)"
signoff-22,2026-12-25,52fe000,boldo_sce,sign-off,8.8,,2.2,0,0,8776.1,57cb71a52accf3fc,"make signoff on 7_2_close 49e3f493 (finishing: +8.2 ps setup SS, +4.0 ps hold FF): SIGNOFF FAIL, 28 passed; electrical (u_regs/close_fix_buffer317492/A 545 ps slew, every mode and corner), clocks (7 of 869 port registers up to 63 ps from the mean, 47.15 allowed; 2 register clock pins at 71.5 ps at TT, 60 allowed), ir (VSS 2.343%, 2.2 allowed); own checks passed but flat timing (-101.7 ps setup SS into u_tile_0 act_q) (runs/boldo_sce-signoff-12.rst)"
signoff-22,2026-12-25,6041dc9,boldo_sce,slow-pin reroute,8.2,,4.0,0,0,,7830f00136b135bf,"make top-slew on 7_2_close 49e3f493: 1 net (u_regs/net10172, 282 um for 74 um) routed again on a new guide, 0 violations, 0 cell pins over 320 ps at SS; a first run at 727594b took 3 nets and stopped at -42.9 ps setup and 3 pins over 320 ps (runs/boldo_sce-signoff-12.rst)"
signoff-22,2026-12-25,2c8e627,boldo_sce,sign-off,8.8,,2.2,0,0,8776.1,5b155f1585073cec,"make signoff on 7_3_slew 7830f001: SIGNOFF FAIL, 29 passed; electrical passes; clocks (7 of 869 port registers up to 63 ps from the mean; 2 register clock pins at 71.5 ps at TT) and ir (VSS 2.343%) fail; tile SIGNOFF PASS (runs/boldo_sce-signoff-12.rst)"
signoff-23,2026-12-25,c7f6400,boldo_sce,detailed route,-51.6,-263.6,-12.4,0,0,8732.5,28229ccd04a9c19e,"make top-eco in /work/clean on a copy of signoff-22's build: register port's answer guard (14a41fe) and the SDC's 320 ps slew limit on every pin (9a15344), top from synthesis; placement +17.9 ps, clock tree -18.2 ps, groute 0 overflow after 50 extra iterations (-19.6 ps), route 25.3 min, 0 violations; figures on extracted wires (runs/boldo_sce-signoff-13.rst)"
signoff-23,2026-12-25,c7f6400,boldo_sce,timing ECO,-12.7,-72.5,-13.1,0,0,8827.5,d8838fe79878dd42,"same make: shift step a329c1e2, functional step in one attempt, 3,416 nets routed again in 69.3 min on 14 threads from 1,503 violations to 0 at the 36th iteration (40 stood for about ten); figures on extracted wires (runs/boldo_sce-signoff-13.rst)"
signoff-23,2026-12-25,c7f6400,boldo_tile,sign-off,6.1,0.0,6.4,0,0,3669.7,0595c615911b7809,"make signoff in /work/clean on signoff-22's tile databases: tile unchanged, SIGNOFF PASS, 28 checks (runs/boldo_sce-signoff-13.rst)"
signoff-23,2026-12-25,66be945,boldo_sce,closing ECO,,,,0,3092,,,"make signoff on 7_1_eco d8838fe7: functional step round 1, attempt 1 stopped its route after 25 iterations (176.3 min) with 3,092 violations, all in the north end of the channel between the neighbor-map buffers; attempt 2 rerouted the 2,701 nets there to 1 violation in 11.3 min; attempt 3 cleared it and stopped in round 2 on a missing stopped-nets file (fixed in f329292); make's second phase restarted the stage and was stopped; no closed database (runs/boldo_sce-signoff-13.rst)"
