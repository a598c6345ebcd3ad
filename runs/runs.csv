run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,note
first_pass,2026-12-21,uncommitted,signoff,43.2,0,3.4,0,1789,11093,66.9,sign-off setup and hold at SS/FF; router left 1789 markers at SRAM pins; logic checks stopped on a net named like an instance
clean_route,2026-12-21,uncommitted,signoff,24.5,0,8.6,0,0,10265,63.8,25 checks pass; IR drop 32.1% (225 mV); 8 slew pins at 0.349 ns; an unused shift-mode crossing entry
slew_margin,2026-12-21,uncommitted,signoff,36.1,0,8.3,0,0,10370,64.1,26 checks pass; 20 slew pins at 0.333 ns on the scan enable tree; IR drop 32.1% (225 mV)
scan_enable_fix,2026-12-21,uncommitted,signoff,32.5,0,4.2,0,0,10386,64.2,SIGNOFF OPEN: 27 checks pass; IR drop 32.1% (225 mV) open in signoff/pending
placement,2026-12-21,f06df78,detail_place,40.7,0,-19.6,,,7417,59.6,CI flow through detailed placement with ideal clocks; placed netlist proved equal to the RTL
release,2026-12-21,9c59a6f,signoff,32.5,0,4.2,0,0,10386,64.2,make signoff from a clean checkout: SIGNOFF OPEN (27 checks pass; IR drop 31.1% VDD and 32.1% VSS open); own checks pass but IR at the PHY (26.8% and 29.2%)
power_grid,2026-12-21,uncommitted,final,23.8,0,8.6,0,0,,,M8/M9 mesh; flow's final reports; sign-off power and ir only: IR drop 4.61% VDD / 4.85% VSS with SRAMs at 8.0 mW
mesh_release,2026-12-21,f163261,signoff,29.2,0,8.2,0,0,10370,64.1,make signoff from a clean checkout: SIGNOFF OPEN (27 checks pass; IR drop 4.61% VDD and 4.85% VSS open); own checks pass, IR at the PHY 1.39% and 1.37%
ir_attempt1,2026-12-21,uncommitted,final,23.8,0,8.6,0,0,,,two bump sites on every SRAM and back-to-back SRAM M8 joined; flow's final reports; sign-off power and ir only: IR drop 1.39% VDD / 1.47% VSS
release_1_0,2026-12-21,a97c484,signoff,29.2,0,8.2,0,0,10370,64.1,make signoff from a clean checkout: SIGNOFF PASS (30 checks pass; 4 N/A with reasons); own checks pass; IR drop 1.39% VDD / 1.47% VSS; then signoff --release on the same build: SIGNOFF PASS
grid_attempt1,2026-12-21,61d11f5,eco,23.7,0,8.6,0,0,,,grid ECO of M8 lines on the rails with a regular 35.126 um bump array; flow's reports after the ECO; sign-off power and ir only: IR drop 2.83% VDD / 2.35% VSS (misses 2%)
grid_attempt2,2026-12-21,61d11f5,eco,23.7,0,8.6,0,0,,,same layout with the regular 25.090 um array that release 1.1 commits; sign-off power and ir only: IR drop 1.66% VDD / 1.56% VSS
grid_attempt3,2026-12-21,uncommitted,eco,23.8,0,8.6,0,0,,,final ECO layout (lines 0.18 um tall and 0.09 um apart after the DRC fix) with the 25.090 um array; sign-off power and ir only: IR drop 1.76% VDD / 1.74% VSS; drc, frozen and routing pass on the same layout
release_1_1,2026-12-21,fa6aa08,signoff,29.3,0,8.0,0,0,10370,64.1,make signoff from a clean checkout (release 1.0's layout, the grid ECO, the ECO's views and configuration): SIGNOFF PASS (31 checks pass; 3 N/A with reasons); own checks pass; IR drop 1.76% VDD / 1.74% VSS from the 25.090 um array; then signoff --release on the same build: SIGNOFF PASS; make model passes
ss_drop_1_0,2026-12-21,d9880b7,final,,,,0,0,,,release 1.0's layout and configuration with the limits that judge power and drop at SS; sign-off power and ir only: 183.6 mW at SS; IR drop 1.70% VDD / 1.81% VSS; PHY pins 1.70% / 1.68% (passes)
ss_drop_1_1,2026-12-21,d9880b7,eco,,,,0,0,,,release 1.1's layout and configuration with the limits that judge power and drop at SS; sign-off power and ir only: 183.6 mW at SS; IR drop 2.15% VDD (fails at the PHY's pins) / 1.99% VSS; PHY pins 2.15% / 1.92%
eco2_attempt1,2026-12-21,8eed0cb,eco,23.9,0,8.6,0,0,,,second grid ECO: M9 bridges through every site and keep-outs at the PHY's six sites, 25.090 um array; flow's reports after the ECO; sign-off power and ir at SS: IR drop 1.68% VDD / 1.55% VSS; PHY pins 1.59% / 1.47%; frozen, grid, routing, drc and lvs pass on the same layout
release_1_2,2026-12-21,e64b280,signoff,27.9,0,8.0,0,0,10370,64.1,make signoff from a clean checkout (release 1.0's layout, both grid ECOs, the second ECO's views and configuration): SIGNOFF PASS (31 checks pass; 3 N/A with reasons); own checks pass; IR drop at SS 1.68% VDD / 1.55% VSS; PHY pins 1.59% / 1.47%; then signoff --release on the same build: SIGNOFF PASS
eco3_try1,2026-12-22,uncommitted,signoff,28.2,0,-15.3,0,0,,,functional ECO first layout: SIGNOFF FAIL on equiv and gatesim (29 read data ports differ: a read-data cone reused a net that differed only at small register addresses), parasitics power and ir (new cells named with unescaped brackets in the DEF), slack (hold of new scan links in shift), electrical (new loads on unbuffered ports), record
eco3_try2,2026-12-22,uncommitted,signoff,19.0,0,6.3,0,0,,,plan proved equal to the new synthesis before layout; patterns with complemented small values; escaped names; shift-mode hold repair; counter as its own incrementer with 100 ps synthesis margin: 28 checks pass; electrical fails on ahb_hwdata[18] (read for the first time; no buffer) and record
eco3_record,2026-12-22,d0d3708,signoff,24.6,0,6.7,0,0,,,input buffer for ahb_hwdata[18]; signoff --record: SIGNOFF PASS (29 checks pass); own checks pass; cells added 750 removed 208 moved 0; nets rerouted 1523
release_1_3,2026-12-22,7d5af5a,signoff,24.6,0,6.7,0,0,,,make signoff from a clean checkout (release 1.0's layout, both grid ECOs, the functional ECO, its views and configuration): SIGNOFF PASS (31 checks pass; 3 N/A with reasons); own checks pass; IR drop at SS 1.68% VDD / 1.55% VSS; PHY pins 1.59% / 1.47%
grade_first,2026-12-22,dffd46f,signoff,10.7,0,6.3,0,0,10241,63.7,1.2 GHz grade's first layout (release 1.0's mesh grid; no spare cells): 27 checks pass; ir fails at 4.05% VDD / 3.59% VSS and record has no row; bench 9.6 GB/s a lane each way
grade_grid_spares,2026-12-22,0d1d160,signoff,7.1,0,8.6,0,0,10396,64.2,release 1.2's grid drawn by the grid stage and 345 spare cells: 28 checks pass; only record fails (no row yet); IR drop at SS 1.77% VDD / 1.62% VSS; PHY pins 1.60% / 1.48%; clock insertion 308.2/182.6 ps and skew 50.2/30.1 ps
grade_record,2026-12-22,84bac7d,signoff,7.1,0,8.6,0,0,10396,64.2,signoff --record on the same layout: SIGNOFF PASS (28 checks pass; lock frozen antenna levels faults record N/A); own checks pass; rows of kokopu_pfp_1200 written to runs/signoff.csv
release_2_0,2026-12-22,e7df5f6,signoff,7.1,0,8.6,0,0,10396,64.2,make signoff from a clean checkout (the 1.2 GHz grade to GDS with the grid and spare cells; its views; configuration signoff/kokopu_pfp_1200.toml): SIGNOFF PASS (30 checks pass; 4 N/A with reasons); own checks pass; IR drop at SS 1.77% VDD / 1.62% VSS; PHY pins 1.60% / 1.48%; then signoff --release on the same build: SIGNOFF PASS with nothing left out
release_1_3_rebuild,2026-12-22,6b8d91d,signoff,24.6,0,6.7,0,0,,,make signoff-1.3 on a clean clone after the grade's changes to the shared flow: SIGNOFF PASS (31 checks pass; 3 N/A with reasons); own checks pass; final DEF checksum as runs/release_1_3.rst records; LEF pins as views/release_1_3_pins.csv; 26.5 min
eco21_try1,2026-12-22,81be3dd,signoff,,,,,,,,first plan (20 spares; 59 nets) on release 2.0's routed layout with the design file still naming release 2.0's RTL: frozen goals structure equiv slack pass; rtl fails on exactly the three changed endpoints; run stopped after ir
eco21_record,2026-12-22,d2d727b,signoff,9.5,0,8.6,0,0,10396,64.2,signoff --record on the ECO's layout (4 spares; 22 nets rerouted; 0 cells added removed resized or moved): SIGNOFF PASS (30 checks pass; antenna levels faults record N/A); rows of kokopu_pfp_1200_eco written to runs/signoff.csv
release_2_1,2026-12-22,0c24f69,signoff,9.5,0,8.6,0,0,10396,64.2,make signoff from a clean checkout (release 2.0 to GDS; the metal-only ECO of revision 0x03 from 4 spare cells; its views; configuration signoff/kokopu_pfp_1200_eco.toml): SIGNOFF PASS (31 checks pass; 3 N/A with reasons); own checks pass (masks M2-M7 and V1-V6 only; scan chains as release 2.0); 34.4 min; then signoff --release on the same build: SIGNOFF PASS with nothing left out (21.1 min)
release_2_0_rebuild,2026-12-22,8244186,signoff,7.1,0,8.6,0,0,10396,64.2,make signoff-2.0 on a clean clone after release 2.1's changes: SIGNOFF PASS (30 checks pass; 4 N/A with reasons); checks-2.0 pass; final DEF checksum as runs/release_2_0.rst records
release_1_3_rebuild2,2026-12-22,8244186,signoff,24.6,0,6.7,0,0,,,make signoff-1.3 on a clean clone after release 2.1's changes: SIGNOFF PASS (31 checks pass; 3 N/A with reasons); checks-1.3 pass; final DEF checksum as runs/release_1_3.rst records; LEF pins as views/release_1_3_pins.csv
cg22_leaf,2026-12-22,2e9f816,cts,0.4,0,8.0,,,,,release 2.2's first layout with each SRAM gate on its nearest leaf net: flow timing after the clock tree; skew 82.6 ps at SS over the limit of 80 (insertion 334.1 ps at a tag macro's rclk); routed to 6.9 ps setup and 9.5 ps hold
cg22_full1,2026-12-22,8f7b228,signoff,21.1,0,8.6,0,0,10345,64.1,gates on the net above the leaf (skew 57.7 ps): 6 output port buffers left the inner nets with the ports' names and the sign-off read loops and fighting drivers at host_rd_data (structure equiv rtl fail; gatesim power ir could not run); everything else passed
cg22_full2,2026-12-22,8f7b228,signoff,21.1,0,8.6,0,0,10345,64.1,output port buffers rename the inner net: SIGNOFF FAIL on record alone (no row yet); power 122.05 mW at SS against the prediction of 122.76 mW
cg22_record,2026-12-22,3cc49a9,signoff,21.1,0,8.6,0,0,10345,64.1,signoff --record on release 2.2's layout: SIGNOFF PASS (29 checks pass; frozen antenna levels faults record N/A); power goal 116.6 to 128.9 mW met at 122.05 mW; rows of kokopu_pfp_1200_cg written to runs/signoff.csv
cg22_power,2026-12-22,3cc49a9,checks,,,,,,,,make check-power: release 2.1 workload 193.46 mW (+0.9% on its sign-off); idle after reset 184.64 (2.1) and 74.25 mW (2.2); idle after traffic 184.77 and 74.38 mW; no SRAM clock pin transition in release 2.2 at idle
cg22_write_phase,2026-12-22,d1e3ccd,signoff,,,,,,,,signoff --only power ir over the write phase (308.2 to 5000 ns): 166.6 mW; drop 1.80% VDD 1.55% VSS at the write-queue macros
release_2_2,2026-12-22,9701b7f,signoff,21.1,0,8.6,0,0,10345,64.1,make signoff from a clean checkout (release 2.2 to GDS; its views; configuration signoff/kokopu_pfp_1200_cg.toml): SIGNOFF PASS (30 checks pass; 4 N/A with reasons); own checks pass (power check: idle 0.402 and 0.403 of release 2.1; no SRAM clock toggling at idle); 45.2 min; then signoff --release on the same build: SIGNOFF PASS with nothing left out (26.4 min)
cp30_85_gr,2026-12-23,934c220,global_route,2.5,0,8.0,0,,10424,75,candidate outline 189.756 x 127.440 um (85.0%): start 62.86%; first overflow 2303 cleared by the repair passes; skew 62.9 ps insertion 308.8 ps at SS
cp30_80_gr,2026-12-23,934c220,global_route,7.6,0,-3.1,0,,10327,80,candidate outline 184.680 x 123.120 um (79.9%): start 66.93%; first overflow 3743; hold -3.1 ps at FF (TNS -11.7 ps); skew 57.2 ps
cp30_77_gr,2026-12-23,934c220,global_route,6.6,0,8.0,0,,10299,83,candidate outline 181.440 x 120.960 um (77.1%) chosen: start 69.39%; first overflow 4307; skew 65.7 ps insertion 299.0 ps at SS
cp30_74_gr,2026-12-23,934c220,global_route,7.4,0,8.0,0,,10368,86,candidate outline 178.200 x 118.800 um (74.4%): start 71.98%; first overflow 4278; skew 69.0 ps
cp30_full1,2026-12-23,uncommitted,signoff,17.3,0,6.2,0,0,10306,,first layout of the chosen outline (bump array of four strap pitches): 28 checks pass; ir fails (VSS 4.99% at the PHY's load point); record fails (no row yet); power 122.31 mW at SS
cp30_full1_write,2026-12-23,uncommitted,signoff,,,,,,,,--only power ir over the write phase on the first layout: 166.85 mW; drop VDD 2.04% at the write-queue macros and VSS 5.00% at the PHY
cp30_grid_trials,2026-12-23,171b3fa,signoff,,,,,,,,--only power ir of both windows on five grid trials (runs/release_3_0.rst); the array of three strap pitches with both nets in the PHY's halo and a VSS row on its bar met 2%: whole run 1.13/1.53% and write phase 1.69/1.62% (VDD/VSS)
cp30_record,2026-12-23,a49de38,signoff,17.8,0,6.8,0,0,10306,83.2,signoff --record of both configurations on release 3.0's work build: SIGNOFF PASS (29 checks pass each; frozen antenna levels faults record N/A); power 122.31 mW (goal at most 124.49) and 166.85 mW over the write phase; drop 1.13/1.53% and 1.69/1.62% (VDD/VSS)
release_3_0,2026-12-23,20ab015,signoff,17.8,0,6.8,0,0,10306,83.2,make signoff-3.0 from a clean checkout (compact layout to GDS; views; both configurations): SIGNOFF PASS twice (30 checks pass; 4 N/A with reasons); own checks pass; 48.6 min; then signoff --release of both configurations: SIGNOFF PASS with nothing left out (24.8 and 25.5 min)
release_2_2_after_3_0,2026-12-23,20ab015,signoff,21.1,0,8.6,0,0,10345,64.1,make signoff (release 2.2) from a clean checkout after release 3.0's changes to the shared scripts: SIGNOFF PASS (30 checks pass); own checks pass; final DEF checksum as recorded; 47.6 min
c40_arrangements,2026-12-23,bd915a6,global_route,8.0,0,8.0,2081,,,59,stacked banks and one row at global route on release 4.0's first netlist (runs/release_4_0.rst): stacked -34.7 ps setup (drain into the PHY) with 5501 tracks over capacity; one row +8.0 ps with 2081; one row taken
c40_first_layout,2026-12-23,c0bdb2c,signoff,19.9,0,8.7,0,18,10391,,first full layout (cache channels 6.264 um): signoff passed every check but record (no row yet); power 138.22 mW; drop 1.58%; the router left 18 M8 markers at one back-to-back macro edge under an M9 strap
c40_record,2026-12-23,99d0922,signoff,21.8,0,8.5,0,0,10482,62.9,signoff --record of both configurations on release 4.0's work build (cache pair period of nine strap pitches): SIGNOFF PASS (29 checks pass each; frozen antenna levels faults record N/A); power 138.44 mW (prediction 137.58) and 183.07 mW over the write phase; drop 1.58/1.47% and 1.80/1.54% (VDD/VSS)
release_4_0,2026-12-23,da1c2af,signoff,21.8,0,8.5,0,0,10482,62.9,make signoff-4.0 from a clean checkout (synthesis; layout to GDS; views; both configurations; own checks): SIGNOFF PASS twice (30 checks pass; 4 N/A with reasons); own checks pass; 53 min
release_2_2_after_4_0,2026-12-23,da1c2af,signoff,21.1,0,8.6,0,0,10345,64.1,make signoff (release 2.2) from a clean checkout after release 4.0's changes to the shared scripts: SIGNOFF PASS (30 checks pass); own checks pass; final DEF checksum as recorded; 46 min
hold23_record,2026-12-23,eb01072,signoff,10.8,0,8.0,0,0,10501,64.6,signoff --record of release 2.3 on the work build (request bits held through an hclk reset; new layout from synthesis): SIGNOFF PASS (29 checks pass; frozen antenna levels faults record N/A); power 122.96 mW; drop 1.59/1.47%
hold31_record,2026-12-23,eb01072,signoff,9.2,0,5.8,0,0,10318,83.2,signoff --record of both configurations of release 3.1 on the work build: SIGNOFF PASS (29 checks pass each); power 122.47 mW and 167.16 mW over the write phase; drop 1.23/1.54% and 1.84/1.62% (VDD/VSS)
hold41_record,2026-12-23,eb01072,signoff,17.4,0,7.8,0,0,10612,63.3,signoff --record of both configurations of release 4.1 on the work build: SIGNOFF PASS (29 checks pass each); power 138.49 mW and 183.16 mW over the write phase; drop 1.58/1.47% and 1.81/1.55%; views with a 3 ps check guard after the arc check put md_req_ready's SS hold 2.25 ps under flat timing
release_2_3,2026-12-23,2215532,signoff,10.8,0,8.0,0,0,10501,64.6,make signoff (release 2.3) from a clean checkout: SIGNOFF PASS (30 checks pass; 4 N/A with reasons); own checks pass; final DEF as the work build's; 153 min on a machine shared with the other release runs
release_3_1,2026-12-23,705d4b5,signoff,9.2,0,5.8,0,0,10318,83.2,make signoff-3.1 from a clean checkout (release 2.3's synthesis; compact layout to GDS; views; both configurations; own checks): SIGNOFF PASS twice (30 checks pass; 4 N/A with reasons); own checks pass; final DEF as the work build's; 140 min on a shared machine
release_4_1,2026-12-23,705d4b5,signoff,17.4,0,7.8,0,0,10612,63.3,make signoff-4.1 from a clean checkout (synthesis; layout to GDS; views; both configurations; own checks): SIGNOFF PASS twice (30 checks pass; 4 N/A with reasons); own checks pass; final DEF as the work build's; 156 min on a shared machine
release_2_3_release,2026-12-24,2215532,signoff,10.8,0,8.0,0,0,10501,64.6,signoff run signoff/kokopu_pfp_2_3.toml --release on the clean-checkout build of release 2.3: SIGNOFF PASS (30 checks pass; frozen antenna levels faults N/A); nothing left out
