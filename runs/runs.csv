date,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
2026-12-19,001-trial-placement,6e5e88d,place,62.0,0.0,,0.099,,18241,ARRAY_ROWS=2; 54966 cells synthesized; 62625 placed plus 7123 taps; utilization 54.1% by the plan's definition; SLVT 18.5%; ideal clocks
2026-12-20,002-first-route,before 6a87cf6,route,0.8,0.0,11.2,0,152,18425,setup and hold from global-route estimates; 148 shorts between the last bank's pins and the keep-out obstruction and 4 pin-to-strap spacings; no overflow over real capacity (2346 tracks over the 25% adjusted one)
2026-12-20,003-repair-order,before 6a87cf6,route,16.7,0.0,10.4,0,1,,global route at first -106.7 ps from a shift-mode hold buffer on a context-macro address path; repairs reordered; last bank faces west
2026-12-20,004-port-hold,before 6a87cf6,gds,35.3,0.0,13.1,0,1,18480,extracted; hold -39.4 ps before reading the constraints behind the extraction and the SPEF again; SLVT 17.6%
2026-12-20,005-signoff-timing,before 6a87cf6,signoff timing,45.5,0.0,12.9,,,,layout of 004; sign-off timing group only: electrical fails on 17 scan_en slews (0.398 ns over 0.32) and 2 scan outputs without buffers; slack clocks sdc constrained exceptions pass; 24.5 min
2026-12-20,006-unit-regions,before 6a87cf6,grt,12.3,0.0,10.8,0,,18392,global route with array-unit register strips; central-file band tried and dropped (-63.3 ps alone and -65.7 ps with the strips); 1.2% of the die over 100% of tracks against 3.6%
2026-12-20,007-first-signoff,6a87cf6,signoff,14.3,0.0,13.7,0,0,18456,whole sign-off 55 min: 25 checks pass; structure (AXI address bits 1:0 unread) electrical (23 scan_en slews up to 0.383 ns) mutants (stale pending row) and record fail; sign-off setup +45.5 ps hold +12.9 ps; IR 2.67%; SLVT 12.7%
2026-12-20,008-signoff-pass,6c60a4b,signoff,26.2,0.0,12.9,0,0,18448,SIGNOFF PASS with 28 checks and every own check; 54 min and 7.2 GB; flow +18.8 ps setup and +13.0 ps hold extracted; IR 2.67%; SLVT 20.5%; clk 45.2 ps skew and 267.1 ps insertion at SS
2026-12-20,009-bump-feed-ir,2d23cda plus outline,signoff power and ir,,,,,,,static drop fed at 16 VDD and 12 VSS bumps: 5.10% VDD and 5.77% VSS against 3%; 116.3 mW on the workload
2026-12-20,010-freeze-signoff,7bf7a50,signoff,47.9,0.0,13.1,0,36,,whole sign-off at 161 x 191 um with the bump feed and the denser grid: IR 1.52% VDD and 2.45% VSS; DRC M7.W.2 36 markers from 1.0 um M7 grid straps; every other check passes
2026-12-20,011-grid-m7-width,19efda0,signoff,29.7,0.0,13.3,0,0,18418,all 27 judged checks and every own check pass; only the stale pending row of M7.W.2 fails; IR 1.38% VDD and 2.29% VSS fed at the bumps; SLVT 18.6%; clk 34.5 ps skew and 259.0 ps insertion at SS; 57 min and 9.2 GB
2026-12-20,013-central-file-pairs,19efda0 plus floorplan variants,grt,-4.4,-4.4,10.2,0.019,,,base at global route; context macros in pairs: loop +47.9 ps against -11.5 ps but WNS -66.6 ps TNS -758 ps and 2.9% of the die over 100% at first route; three central-file regions worse on all three; base floorplan kept
2026-12-20,012-clean-signoff,71ff137,signoff,29.7,0.0,13.3,0,0,18418,clean clone with an empty build folder: SIGNOFF PASS and every own check; final DEF byte-equal to run 011; IR 2.29% worse rail; 90706 stock-class DRC markers; with bt ports at 578 ps only bt_rd_rsp_ready misses (-29.6 ps) and the write channel keeps +77.5 ps
2026-12-20,014-grid-via-cuts,0d1defd (sign-off at 5c0a986),signoff,13.0,0.0,13.2,0,0,18418,clean clone: SIGNOFF PASS with rebuilt views and every own check; M5-M6 and M7-M8 via arrays cut to 2/4 and 4 rows: stock-class DRC markers 52886 against 90706; IR 1.54% VDD 2.49% VSS; skew 36.3 ps insertion 265.4 ps; SLVT 20.5%; bt ports at 578 ps: write channel +89.1 ps and only bt_rd_rsp_ready misses (-18.5 ps)
2026-12-20,015-io-eco,5e9a856,signoff,13.0,0.0,13.2,0,0,18416,second revision by make eco on run 014: SIGNOFF PASS and every own check; read channel on the east edge; 144 cells added 247 removed 10 resized 0 moved 445 nets rerouted (0.62% of instances); bt ports at 578 ps: worst +47.8 ps setup (bt_rd_rsp_ready) +22.4 ps hold; skew and insertion equal to the base
2026-12-20,016-release-1.0,6963ab1,signoff release,13.0,0.0,13.2,0,0,18416,signoff run --release on the layouts of runs 014 and 015: SIGNOFF PASS for cgra_tile (29 checks) and cgra_tile_eco (30 checks) with every figure within 2% of the record
2026-12-20,017-spares-decap,9aa05c1,signoff,34.5,0.0,13.1,0,0,18527,clean clone: SIGNOFF PASS and every own check but hold fell below 1.0's (+13.058 against +13.236 ps: a QN-to-SI scan link in u_xbar); 49 spare groups (882 cells 114.3 um2); decap fill; M6 straps 0.544 um; input buffers on s_axi_bready and s_axi_rready; IR 2.503% worse rail; 43668 stock-class DRC markers; routed netlist proved equal to the RTL (own check)
2026-12-20,018-routed-hold-margin,8daeb01,signoff,34.4,0.0,17.4,0,0,18580,clean clone: SIGNOFF PASS with --record and every own check; repair after routing aims hold at 15 ps; IR 1.55% VDD 2.50% VSS; 43683 stock-class DRC markers; 65711 cells; SLVT 20.3%; skew 36.4 ps insertion 268.0 ps; leakage 3.464 mW; power 116.9 mW; 36991 decaps 85.8 pF
2026-12-20,019-eco-spares,8daeb01,signoff,34.7,0.0,17.4,0,0,18578,second revision by make eco on run 018: SIGNOFF PASS with --record and every own check; 150 cells added 211 removed 7 resized 0 moved 417 nets rerouted (0.56%); every spare in its base place; ECO hold target 21 ps on global routes (16 in 1.0); bt ports at 578 ps worst +45.8 ps setup +19.8 ps hold (own extraction); 43600 stock-class DRC markers; deck draws of seeds 2 3 16 and 161 pass and cover all ten windows of the east strip
2026-12-20,020-release-1.1,8daeb01,signoff release,34.4,0.0,17.4,0,0,18580,signoff run --release on the layouts of runs 018 and 019: SIGNOFF PASS for cgra_tile (30 checks) and cgra_tile_eco (31 checks) with every figure equal to the record
2026-12-20,021-e1-overflow,8d631e9,grt,9.0,,,0.0215,,,release 1.1's changes ahead of global route taken back one at a time and in pairs on the base: none accounts for 2.15% against 1.35%; all three taken back give run 014's map exactly; over placement seeds 1 to 3 the 1.1 flow gives 2037 1961 615 entries and the 1.0 flow 1283 2155 1291
2026-12-20,022-metal-fix,b538f24,signoff,34.7,0.0,17.4,0,0,18578,metal-fix revision on run 019's layout (development folder): 30 spare gates and 2 spare flops; 0 cells added removed resized or moved; 66 nets rerouted on M2 to M5; masks M2 V1 V2 M3 V3 M4 V4 M5 changed; sign-off 30 checks passed and record not yet written; new logic +59.4 ps setup +29.5 ps hold (own extraction); routed netlist EQUIVALENT (own check 57 s); 43604 stock-class DRC markers
2026-12-21,023-release-1.2,a47dc4b,signoff,34.4,0.0,17.4,0,0,18580,clean clone: make signoff make signoff-mfix and make signoff-eco each SIGNOFF PASS with --record and every own check; routed DEFs of base and second revision byte-equal to runs 018 and 019 and the metal-fix revision's to run 022; metal-fix 30 checks 66 nets rerouted 0 cells changed 43604 stock-class DRC markers routed netlist EQUIVALENT (own check 69 s)
2026-12-21,023-release-1.2-release,a47dc4b,signoff release,34.4,0.0,17.4,0,0,18580,signoff run --release in the clean clone after the records: SIGNOFF PASS for cgra_tile (30 checks) cgra_tile_mfix (31) and cgra_tile_eco (31) with every figure equal to the record
2026-12-21,024-grade-floorplan,93ac3cd,grt,-40.1,-1674.7,11.2,0.0237,,,1 GHz grade at global route over seeds 1 to 3: alternative A without the early read -136.0 -87.8 -40.1 ps; with it -197.1 -114.9 -99.0 ps; columns with it -155.3 -185.5 -131.6 ps; gcells over the adjusted capacity 1.6 to 2.9%; A and the early read kept
2026-12-21,025-mfix-changed-registers,2c5bead,plan,,,,,,,the metal fix's changed registers by equivalence (6 in 36 s) against the random-word simulation (5; ID bit 8 missed); the plan's edits byte-equal to release 1.2's
2026-12-21,026-grade-levers,390ff58,grt,-83.7,-8597.6,10.0,0.0421,,,1 GHz grade with the forwarding one cycle late; pair read selects; bundle-only collision check; Booth multiplier: seeds 1 to 3 at -83.7 -96.6 -84.0 ps and 4.2 to 4.6% of gcells over the adjusted capacity; one shared write register instead: -152.0 -139.6 -149.5 ps; seed 1 routed
2026-12-21,027-grade-signoff,4506314,signoff,22.8,0.0,5.3,0,0,19445,1 GHz grade routed from run 026's seed 1: 0 router violations; first sign-off 28 checks passed and clocks failed at 87.53 ps clock slew (TT); the clock ECO split four leaves; SIGNOFF PASS with 29 checks and --record; every own check passed; IR 2.85%; 132.0 mW; SLVT 22.3%; released levels' netlists and routed DEFs byte-equal to run 023's in a clean clone of 178ebc2
2026-12-21,027-grade-signoff-release,9d8bfbf,signoff release,22.8,0.0,5.3,0,0,19445,signoff run --release on run 027's layout after the record: SIGNOFF PASS with 30 checks and every figure equal to the record; a clean clone of 9d8bfbf builds the grade's final DEF byte-equal
2026-12-21,028-r1-floorplan,a5f14c2,grt,8.2,0.0,,0.0054,,,one-row level at global route over three seeds each: top-row macros at the tier's foot -65.1 -61.6 ps and one seed unroutable; at its head +5.3 +7.1 -34.7 ps; in its middle +7.8 +5.9 -315.4 ps; central-file boxes -124 to -28 ps; head and seed 2 kept; with its own spare list +8.2 ps and 0.54% of gcells over capacity
2026-12-21,029-r1-routed,a5f14c2,signoff partial,27.4,0.0,17.5,0,0,15598,one-row level routed (0 router violations); sign-off without the function and project checks 22 passed (IR 2.31% power 95.0 mW DRC 0 and 42793 stock markers); every own check passed; routed netlist EQUIVALENT (1191 points 60 s); bench 6.503 ops per cycle coverage 100/100 mutants 30/30 20/20 in the bench's own runs
2026-12-21,030-release-1.4,39329f6,signoff,27.4,0.0,17.5,0,0,15598,one clean checkout: make signoff-r1 signoff-1ghz signoff signoff-eco signoff-mfix each SIGNOFF PASS with --record and every own check (28 28 28 29 29 checks); check-released: all twelve released files equal; signoff run --release SIGNOFF PASS for cgra_tile_r1 (29) and cgra_tile_eco (30); release runs of cgra_tile cgra_tile_mfix and cgra_tile_1ghz not run; figures of the one-row level
2026-12-22,031-port-reset-scan-enable,624e3b8,signoff timing partial,-1009.2,,,,,,release 1.4's base layout timed with scan_en free of its case analysis: sign-off slack fails at -1009.2 ps SS (-480.6 TT -188.6 FF) from scan_en to the array units' clock-gate SE pins; 3949 of 18373 endpoints; the repair had built scan_en as a chain of 20 buffers
2026-12-22,031-port-reset-scan-enable,61acb2e,grt,-99.1,-4966.4,11.7,,,,1 GHz grade at global route after the port's mend and with scan_en timed: seed 1 -117.7 ps TNS -19.9 ns; seed 2 -106.4 ps TNS -23.9 ns; seed 3 -99.1 ps TNS -5.0 ns (its route ended at -23.9 ps own); scan_en held at 0 during global placement on seed 1 -154.8 ps; seed 1 kept
2026-12-22,031-port-reset-scan-enable,71dc6a5,signoff,33.3,0.0,16.2,0,0,18580,base rebuilt from the port's mend with scan_en timed: SIGNOFF PASS 29 checks with --record and every own check; IR 1.55% VDD 2.51% VSS; 117.2 mW; SLVT 20.9%; utilization 56.3% routed; 55425 stock-class DRC markers; routed netlist EQUIVALENT (1423 points); scan_en worst +35.6 ps setup +35.9 ps hold (own)
2026-12-22,031-port-reset-scan-enable,71dc6a5,signoff,30.3,0.0,17.6,0,0,19381,1 GHz grade: clock ECO split one leaf twice and put the fetch group behind two buffers; repair at SS and FF after it took the stage's reads from -14.9/+17.3 to +16.9/+17.8 ps; SIGNOFF PASS 29 checks with --record and every own check; IR 2.86%; 132.5 mW; SLVT 25.9%; utilization 61.2%
2026-12-22,031-port-reset-scan-enable,71dc6a5,signoff,14.4,0.0,16.6,0,0,15488,one-row level rebuilt: SIGNOFF PASS 29 checks with --record and every own check; IR 2.11% VDD 2.31% VSS; 95.3 mW; SLVT 11.9%; utilization 54.4%; bench 6.503 ops per cycle
2026-12-22,031-port-reset-scan-enable,71dc6a5,signoff,33.8,0.0,16.1,0,0,18578,second revision by make eco on the rebuilt base: SIGNOFF PASS 30 checks with --record and every own check (its first run had no --record and failed the record check alone); 153 added 245 removed 7 resized 0 moved (0.59%) 441 nets rerouted; IR 2.51%
2026-12-22,031-port-reset-scan-enable,e37600b,signoff,33.8,0.0,16.3,0,0,18578,metal-fix revision re-planned on the rebuilt second revision: SIGNOFF PASS 30 checks with --record; 35 spares used 76 nets rerouted masks M2 to M5 and V1 to V4 only; routed netlist EQUIVALENT to the changed RTL (1423 points 24 s); check-mfix-except refused the except list's order until make mfix-except rewrote it
2026-12-22,031-port-reset-scan-enable-release,a2e1864,signoff release,33.3,0.0,16.2,0,0,18580,one clean clone beside the locked limits built all five levels byte-equal to run 031's sums (check-released 15 of 15); signoff run --release SIGNOFF PASS on cgra_tile_r1 (30) cgra_tile_1ghz (30) cgra_tile (30) cgra_tile_eco (31) cgra_tile_mfix (31) with lock and record 18 of 18 each; figures of the base
