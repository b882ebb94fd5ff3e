run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
2026-12-24-qmb-synth,debe93e,qmb,synth,,,,,,3084.0,11002,first RTL in the tree; outline 57.456 x 105.030 um core at 54%
2026-12-24-qmb-place,debe93e,qmb,place,73.4,0,-10.7,0,,3229.5,10859,ideal clocks; supply pins open and grid in islands
2026-12-24-qmb-place,398d811,qmb,place,144.2,0,-9.6,0,,3246.6,10776,ring and global_connect; shift check excuses gated endpoints
2026-12-24-qmb-place,398d811,qmb,place,165.9,0,-10.3,0,,3250.0,10752,worst paths are output ports
2026-12-24-qmb-place,398d811,qmb,place,116.3,0,-10.6,0,,3271.5,10966,latest RTL in the tree; worst path an output port with a shared register
2026-12-24-qm-place,94cb418,qm,place,-296.3,-51857.7,-199.1,0,,9198.4,71380,stand-in partition view; flat synthesis; band full and 39107 cells spread over the west strip
2026-12-24-qm-place,398d811,qm,place,,,,,,,,failed DPL-0036 on a repair buffer in a channel whose rows were removed
2026-12-24-qm-place,398d811,qm,place,-114.9,-146587.4,-198.5,0,,7662.1,53414,hierarchical synthesis; outline grown for the band at 54%; channel rows kept
2026-12-24-qm-place,3a29b90,qm,place,-135.1,-59339.2,11.0,0,,7372.4,51098,placed partition views; density 0.70; worst path QUEUE_STATE capture
2026-12-24-qm-place,a3b606d,qm,place,-6.4,-38.1,11.1,0,,7666.2,53196,setup repair after detailed placement; supplies connected; partition constants held
2026-12-24-qmb-place,f51e65f,qmb,place,152.5,0,-10.8,0,,3361.7,11573,ENTRIES 32; utilization 55.7% on the frozen-size outline
2026-12-24-qm-place,a3b606d,qm,place,-6.4,-38.1,11.1,0,,7666.2,53196,bump pitch from run 5 power (58 um); placement unchanged; early sign-off passes
2026-12-25-qmb-route,2c3eb5a,qmb,cts,114.7,0,15.0,,,,12089,run 4; SRAM clock pins on own BUFx24 beside the nearest ungated leaf; SS latency 231-283 ps
2026-12-25-qmb-route,2c3eb5a,qmb,route,109.6,0,7.7,0,0,1870.7,13957,run 4 sign-off run; failed structure (listed since) and electrical (scan_en 1997 pins unbuffered; scan_out without port buffer)
2026-12-25-qm-route,ea8fb2e,qm,place,20.6,0,-0.3,0,,7996.2,54258,grouped victim search and registered update ports; two corners; utilization 64.8%
2026-12-25-qm-route,ea8fb2e,qm,cts,15.9,0,14.7,,,,,grouped victim search RTL; top registers 459-571 ps and partition pins 225-243 ps at SS
2026-12-25-qm-route,ea8fb2e,qm,global route,-0.8,,11.7,0,,,,no overflow; 151 hold buffers; scan enable buffered (307) after global routing; detailed routing not finished in the session
2026-12-25-qmb-route,d9e2fef,qmb,final,105.2,0,6.9,0,0,1899.6,14034,run 5; scan enable and port buffers before detailed routing; SIGNOFF PASS
2026-12-25-qm-clock,69c9bbc,qm,place,20.1,0,0.0,0,,7997.5,54270,same netlist against the views of partition run 5
2026-12-25-qm-clock,69c9bbc,qm,cts,12.2,0,14.3,,,,,balance across levels; both levels 442.5-559.0 ps at SS late (spread 116.5 ps); 6472 hold buffers (3848 on scan inputs)
2026-12-25-qm-clock,69c9bbc,qm,global route,0.5,,13.4,0,,,62880,no overflow; 91 hold buffers; 303 scan enable buffers; antenna check 20.5 min for no violation
2026-12-25-qm-clock,69c9bbc,qm,route,,,,,,,,stopped in the first repair pass of detailed routing (39567 violations after the first pass; 31041 at 40% of the next)
2026-12-25-qm-clock,d5e659c,qm,cts,12.9,0,12.5,,,,,trial on the same placement with chain 0 ordered by clock leaf; 1771 hold buffers (518 on scan inputs)
2026-12-25-qm-clock,d5e659c,qm,global route,15.0,,9.0,0,,,,trial continued; no overflow; 41 hold buffers; global route 11 minutes with antenna repair skipped
2026-12-25-qm-clock,d5e659c,qm,route,,,,,,,,trial continued; first pass of detailed routing 39852 violations (as many as without the reorder); stopped
2026-12-25-qm-gds,d66161d,qm,place,4.1,0,-0.3,0,,8231.0,56480,RTL with packed pair order; density 0.66 with a site of padding; 663 core flops moved into the band
2026-12-25-qm-gds,d66161d,qm,cts,10.1,0,14.0,,,,,both levels 429.8-514.0 ps at SS late (spread 84.2 ps); 1757 hold buffers
2026-12-25-qm-gds,d66161d,qm,global route,10.3,,15.0,0,,,,layer adjustments 0.5/0.4/0.3/0.15; M2 demand 197259 against 217060 in the previous run
2026-12-25-qm-gds,d66161d,qm,route,,,,,,,,first attempt: scan port step routed again at the platform's 0.25; -17.7 ps setup and 13 slew misses; first pass 38887 violations in 42 min on 12 threads; stopped
2026-12-25-qm-gds,995e263,qm,global route,11.2,,15.0,0,,,,scan port step with the top's adjustments and a repair on its routes; one slew miss of 0.6 ps
2026-12-25-qm-gds,995e263,qm,route,,,,0,241,,,detailed routing to its pass 3 (passes 0 to 3) on 15 threads in 2 h 20 min; 30564 violations after the first pass
2026-12-25-qm-gds,568cc25,qm,final,-44.6,,10.9,0,241,,60483,GDS with the partition's layout merged; sign-off slack at SS (func) and FF; 19 shorts in lvs; IR 7.46% on VDD
2026-12-25-qm-grid,9840a9a,qm,place,3.0,0.0,0.0,0,,8234.1,56518,M8/M9 mesh at 5.4 um; M1-M5 keep-out over the partitions; band 44.5%
2026-12-25-qm-grid,498ee24,qm,clock tree,12.4,,14.9,,,,,clock balance aims the top 30 ps after the partitions; 2008 hold buffers; both levels 448.5 to 557.1 ps at this stage
2026-12-25-qm-grid,9840a9a,qm,global route,,,,0,,,,first start of the scan port step stopped on a bracket of the new input buffer test; route stage run again
2026-12-25-qm-grid,b90fe32,qm,global route,36.3,,15.0,0,,,,scan port step: five input port buffers; setup margin 50 ps; slew margin 30%; test-port repair found no setup miss
2026-12-25-qm-grid,b90fe32,qm,route,,,,0,6,,,detailed routing to pass 7 on 15 threads in 2 h 49 min; 29535 after the first pass and 282 after pass 3
2026-12-25-qm-grid,b90fe32,qm,final,-6.0,-6.0,4.6,0,6,8643.4,61091,sign-off: IR 1.67% VDD and 1.58% VSS; DRC 4 markers at routing leftovers; 2 shorts; 13 clock pins over 60 ps slew at TT
2026-12-26-qmb-chain,609176d,qmb,route,110.4,0,15.1,0,0,,14037,rebuilt from synthesis with the current scripts; first start stopped at GRT-0228 in the scan port step's test-path repair; detailed routing 58 min on 6 threads
2026-12-26-qmb-chain,609176d,qmb,final,105.4,0,5.9,0,0,1895.4,14037,SIGNOFF PASS with 29 checks; IR 0.20%; clock 229 ps mean and 30 ps skew
2026-12-26-qm-trunk,9505740,qm,clock tree,17.2,0,14.1,,,,,trunk from the south channel to the band centre and an H to the four partition pins (253.2 to 253.5 ps); both levels 432.6 to 503.6 ps at SS on estimates; 1454 hold buffers
2026-12-26-qm-trunk,9505740,qm,global route,26.7,,15.1,0,,,,signal capacitance estimated 7% higher; scan port step at 50 ps margin
2026-12-26-qm-trunk,9505740,qm,route,,,,0,4,,,detailed routing to pass 7 in 3 h 13 min on 15 threads; 29229 after the first pass and 256 after pass 3
2026-12-26-qm-trunk,0c54444,qm,final,25.0,0,2.0,0,4,8580.7,60397,sign-off: slack and lvs pass; 4 M5 spacing at the south partitions' pin edge; 14 clock pins at 90.2 ps; flat timing and clock tree (86 ps spread) pass
2026-12-26-qm-spread,9505740,qm,clock tree,-9.3,,13.2,,,,,placement trial at density 0.58; top's sinks 460 to 575 ps; stopped in the scan port step at -39.6 ps
2026-12-26-qm-make,022e85b,qm,clock tree,11.9,0,14.1,,,,,make signoff from synthesis; 7 clock leaves split; both levels 410.5 to 497.4 ps at SS on estimates
2026-12-26-qm-make,022e85b,qm,route,,,,0,0,,,detailed routing 2 h 47 min on 15 threads to 0 violations after pass 4; 26428 after pass 0
2026-12-26-qm-make,e13ab01,qm,final,37.8,0,6.3,0,0,8472.2,,sign-off: routing drc lvs clocks slack ir pass; structure equiv rtl fail on the net name scan_out[0] left by the scan reorder; flat checks ERROR on the same
2026-12-26-chain,44cd71e,qmb,route,105.4,0,5.9,0,0,1895.4,14037,route stage of run 2026-12-26-qmb-chain again on 15 threads; same layout and views; detailed routing 38 min 45 s beside the top's router against 55 min 42 s alone on 6 threads
2026-12-26-chain,7926cf6,qm,route,37.8,,7.9,0,0,,,ECO stage's figures on the routed database of run 2026-12-26-qm-make; no miss so the database passes on unchanged; forced edits not run to the end
2026-12-26-qm-scanfix,4c3b66b,qm,route,,,,0,0,,,make signoff from the tree stage with the scan-out net renamed; detailed routing 3 h 25 min beside trials; 26428 violations after pass 0 and 0 after pass 4 as in run 2026-12-26-qm-make
2026-12-26-qm-scanfix,4c3b66b,qm,final,37.8,0,6.3,0,0,8472.2,59026,structure equiv and rtl pass; flat timing passes; clock insertion across the levels 381 to 491 ps at SS (spread 110 ps)
2026-12-26-release,c6f33f2,qmb,final,105.4,0,5.9,0,0,1895.4,14037,clean make signoff from an empty build; same layout and views as run 2026-12-26-qmb-chain; release sign-off SIGNOFF PASS 29 checks
2026-12-26-release,c6f33f2,qm,route,21.5,,8.2,0,0,,,detailed routing 2 h 50 min on 15 threads; 26658 violations after pass 0 and 0 after pass 5; ECO stage stood down
2026-12-26-release,c6f33f2,qm,final,21.4,0,6.2,0,0,8473.4,59062,release sign-off SIGNOFF PASS 30 checks; flat timing and clock insertion across the levels pass (410 to 493 ps at SS spread 83 ps); release 1.0
2026-12-27-eco,ddfa7cd,qm,eco,21.5,,8.2,0,1149,,,forced ECO on the routed database of run 2026-12-26-release with extraction in a session of its own; 4 cells added; first round's routing 1239 then 1150 then 1149 violations after passes 0 to 2 (43 and 39 and 25 min on 15 threads); stopped in pass 3; no database written
2026-12-27-eco-ndr,9280bfc,qm,eco,21.5,,8.2,0,0,,,forced ECO on the routed database of run 2026-12-26-release with the tree's non-default rule taken off first; 4 cells added; first round's routing 92 then 3 then 2 then 0 violations after passes 0 to 3 (44.5 min on 6 threads) at setup 21.49 ps and hold 8.19 ps; second round had nothing to route and was stopped in the router's idle pass; no final database
2026-12-27-chain,1fd6c9c,qmb,final,105.4,0,5.9,0,0,1895.4,14037,make signoff SIGNOFF_FLAGS=--release from an empty build as one command; same layout as run 2026-12-26-release (GDS equal by strmcmp); release sign-off SIGNOFF PASS 29 checks
2026-12-27-chain,1fd6c9c,qm,route,21.5,,8.2,0,0,,,detailed routing 2 h 35 min on 15 threads; 26658 violations after pass 0 and 0 after pass 5; ECO stage stood down
2026-12-27-chain,1fd6c9c,qm,final,21.4,0,6.2,0,0,8473.4,59062,release sign-off SIGNOFF PASS 30 checks; same layout and figures as run 2026-12-26-release; checks across the levels pass; whole chain 5 h 10 min to its last check
2026-12-27-eco-forced,96f3b97,qm,final,21.5,0,8.2,0,0,8473.8,,forced ECO on the routed database of run 2026-12-27-chain; 4 cells added; first round 92 then 3 then 2 then 0 violations; second round skipped the router; fill and final stage; sign-off SIGNOFF PASS 30 checks; flat timing clock check and IR sum pass on its hand-off views
2026-12-27-ndr-chain,29a23e5,qmb,final,105.4,0,5.9,0,0,1895.4,14037,make signoff SIGNOFF_FLAGS=--release from an empty build in a worktree; same violations per routing pass as run 2026-12-27-chain; release sign-off SIGNOFF PASS 28 checks with lock not applicable outside the project's folder
2026-12-27-ndr-chain,29a23e5,qm,route,20.8,,2.0,0,0,,,tree builder's non-default rule taken off before detailed routing; 1 h 08 min on 15 threads; 23953 violations after pass 0 and 0 after pass 5; ECO stage stood down
2026-12-27-ndr-chain,29a23e5,qm,final,20.8,0,2.0,0,0,8473.4,59062,release sign-off SIGNOFF PASS 29 checks with lock not applicable; flat hold -6 ps at FF on partition outputs to the stations (FAIL); top clock 438 to 503 ps at SS; chain 4 h 14 min; change reverted
2026-12-28-supply,05b4cbc,qmb,final,131.7,0,11.2,0,0,2133.5,15870,free-list repair of design review S7 to S10; 13613 cells at synthesis on the frozen outline (59.4% placed); detailed routing 15 min 35 s on 15 threads; in-chain release sign-off failed record only; SIGNOFF PASS qmb 29 checks after the record renewal of 49a453f
2026-12-28-supply,05b4cbc,qm,route,-32.3,,7.0,0,0,,,detailed routing 1 h 28 min on 15 threads; 29300 violations after pass 0 and 0 after pass 5; setup and hold read by the ECO stage on the extracted routes
2026-12-28-supply,05b4cbc,qm,final,10.6,0,6.3,0,0,9152,63380,ECO added 10 buffers (setup -32.3 to +10.6 ps); sign-off SIGNOFF FAIL 27 passed on design (15 bench runs) levels and record only; checks across the levels pass; clock spread 96 ps at SS
2026-12-28-release,e393895,qmb,final,131.7,0,11.2,0,0,2133.5,15870,make signoff SIGNOFF_FLAGS=--release from an empty build; same layout as run 2026-12-28-supply (GDS equal by strmcmp); release sign-off SIGNOFF PASS qmb 29 checks
2026-12-28-release,e393895,qm,route,-32.3,,7.0,0,0,,,detailed routing 1 h 18 min 21 s on 15 threads; same violations per pass as run 2026-12-28-supply
2026-12-28-release,e393895,qm,final,10.6,0,6.3,0,0,9152,63380,release sign-off SIGNOFF PASS qm 30 checks; same layout as run 2026-12-28-supply (GDS equal by strmcmp); checks across the levels pass; chain 3 h 58 min to its last check
