run,commit,stage,lanes,all_cells,logic_cells,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,record
synth-1,872e58f,synthesis,2,191238,92877,,,,,,,synth-1.rst
synth-2,072e144,synthesis,2,117970,60617,,,,,,,synth-2.rst
synth-2-lanes3,072e144,synthesis,3,159974,77599,,,,,,,synth-2.rst
place-1,072e144,detailed placement,2,,,-0.57,-21.76,,,,2799791,place-1.rst
synth-3,bb34650,synthesis,2,122176,62868,,,,,,,place-2.rst
place-2,bb34650,detailed placement,2,,,-0.85,-19.15,,,,2890126,place-2.rst
synth-4,3f83f6c,synthesis,2,125022,64356,,,,,,,place-3.rst
place-3,3f83f6c,detailed placement,2,,,-1.98,-10.63,,,,2944721,place-3.rst
synth-5,baa66b7,synthesis,2,125159,64486,,,,,,,place-4.rst
synth-5-lanes3,baa66b7,synthesis,3,170772,82669,,,,,,,place-4.rst
place-4,baa66b7,detailed placement,2,,,-1.21,-5.50,,,,2944721,place-4.rst
synth-6,6aafa9a,synthesis,2,125679,64764,,,,,,,place-5.rst
place-5,6aafa9a,detailed placement,2,,,0.00,0.00,,,,2944721,place-5.rst
synth-7,c56361a,synthesis,2,125673,64764,,,,,,,route-1.rst
route-1,804f2ab,detailed route and sign-off,2,,,-0.835,-9.01,-0.020,0,0,2944728,route-1.rst
eco-1,bf8b379,ECO on the routed database,2,,,-24.443,-543.1,-0.088,,,2944728,eco-1.rst
gap-1,804f2ab,flow against sign-off parasitics on route-1,2,,,-0.840,,-0.020,,,2944728,gap-1.rst
synth-8,68a0827,synthesis,2,126188,64969,,,,,,,route-2.rst
route-2,68a0827,detailed route and sign-off,2,,,-0.695,-0.722,,0,27,2944728,route-2.rst
route-3,f6b7655,make signoff from a clean checkout,2,126179,64969,-0.269,-1.324,0.017,0,0,2944728,route-3.rst
signoff-ms,97910ff,bench and mutants only,2,,,,,,,,,signoff-ms.rst
route-4,840a53f,base flow and two ECO passes; sign-off run signoff-4,2,126179,64969,-1.008,-1.008,0.034,0,2,2944728,route-4.rst
eco-2,9f3239b,ECO pass 1 on route-4's base; partial sign-off,2,,,0.136,0,0.031,,,2944728,eco-2.rst
eco-3,850a2c4,ECO pass 1 on route-4's base; partial sign-off,2,,,0.136,0,0.031,,24,2944728,eco-3.rst
eco-4,fd30a78,ECO pass 1 routing variants on route-4's base; no sign-off,2,,,,,,,9,2944728,eco-4.rst
route-5,234ea9d,"base at 25789b3 and two ECO passes (03204d6, 234ea9d); sign-off run signoff-5",2,126179,64969,0.146,0,0.034,0,1,2944728,route-5.rst
cts-1,a011078,clock tree and global routing with skew balancing on route-5's placement,2,,,-0.119,-6.1,0.033,0,,2944728,cts-1.rst
eco-5,3e0ec4e,ECO pass 2 on route-5's first pass; partial sign-off,2,,,0.146,0,0.034,,0,2944728,eco-5.rst
trunk-1,a3bfe43,trunk routing through pin windows on route-5's ECO database (scratch scripts),2,,,,,,,24,2944728,trunk-1.rst
route-6,cfcd10e,make signoff from a clean checkout in one piece; sign-off run signoff-6 (SIGNOFF PASS),2,126179,64969,0.135,0,0.034,0,0,2944728,route-6.rst
eco-6,3a2c2fb,ECO trunk routing through pin windows on eco-5's database; partial sign-off,2,,,0.144,0,-0.005,,9,2944728,eco-6.rst
route-7,3a2c2fb,development build: a011078's tree on route-5's placement and the ECO stage with trunk routing; stopped in ECO pass 1,2,,,-0.667,-0.724,-0.099,0,7,2944728,route-7.rst
route-8,43b5a00,make signoff from a clean checkout in one piece; sign-off run signoff-8 (SIGNOFF PASS); release 1.0,2,126179,64969,0.107,0,0.031,0,0,2944728,route-8.rst
release-1,43b5a00,signoff run --release on route-8's database (SIGNOFF PASS; release true),2,,,0.107,0,0.031,,0,2944728,release-1.rst
eco-7,dedf8ce,ECO trunk call on route-6's ECO database: hold and deferral faults found; partial sign-off,2,,,0.146,0,0.015,,157,2944728,eco-7.rst
trunk-2,dedf8ce,ECO stage with the fixed trunk call on route-8's base (development); partial sign-off passes,2,,,0.106,0,0.037,,0,2944728,trunk-2.rst
trunk-3,3c1a414,trunk session on this session's global route (scratch); rule 1 0 of 495 on the trunks,2,,,,,,,0,2944728,trunk-3.rst
decap-1,8fa7329,decap pairs and placement on a global-route database; DRC windows,2,,,,,,,0,2944728,decap-1.rst
route-9,d22ad77,development build: trunks first and decaps; signal routing crash (8181c2f) then filler placement check failed,2,,,-0.581,-0.968,0.027,0,0,2944728,route-9.rst
route-10,0ffd27a,make signoff from a clean checkout in one piece; sign-off run signoff-10 (SIGNOFF FAIL: one clock pin slew); rules 1 to 3 clean,2,126179,64969,0.052,0,0.031,0,0,2944728,route-10.rst
eco-8,f780cf9,ECO stage with far registers moved on route-10's base (development); full sign-off run SIGNOFF PASS (30 checks),2,126179,64969,0.028,0,0.032,0,0,2944728,eco-8.rst
route-11,f6a2f2a,make signoff from a clean checkout in one piece; sign-off run signoff-11 (SIGNOFF PASS); rules 1 to 3 clean; release 1.1,2,126179,64969,0.028,0,0.032,0,0,2944728,route-11.rst
release-2,f6a2f2a,signoff run --release on route-11's database (SIGNOFF PASS; release true; 30 checks with the lock beside),2,,,0.028,0,0.032,,0,2944728,release-2.rst
eco-status-1,eb9a140,status counters ECO on route-11's final database (development): placement check stopped the first try; sign-off run stopped on set-up faults (names; files.synth; workload name),2,,,0.028,,0.032,,,2944728,eco-status-1.rst
eco-status-2,eb9a140,status counters ECO with sign-off run on amc_status (development): SIGNOFF FAIL (equiv and rtl on bit 0 of two counters; frozen except unmatched),2,,,0.028,0,0.032,,0,2944728,eco-status-2.rst
eco-status-3,fa628d7,status counters ECO with sign-off run on amc_status (development): SIGNOFF PASS (30 checks); own checks pass; rules 1 to 3 clean; idle 11.18%,2,127009,,0.028,0,0.032,,0,2944728,eco-status-3.rst
status-bench-1,fa628d7,status counter cases: fail on release 1.1's RTL; pass on the patched RTL (16 of 16; long no-signal saturation run passes),2,,,,,,,,,status-bench-1.rst
route-12,b453459,make signoff from a clean checkout in one piece: release 1.1's flow then the status counters ECO; sign-off on amc_status SIGNOFF PASS (29 checks); own checks pass; rules 1 to 3 clean; idle 11.18%; release 1.2,2,127009,65439,0.028,0,0.032,0,0,2944728,route-12.rst
release-3,b453459,signoff run --release on route-12's database (SIGNOFF PASS; release true; 31 checks with the lock beside; record 21 of 21),2,,,0.028,0,0.032,,0,2944728,release-3.rst
status-bench-2,09c8591,bench judges each status packet on its own window: a mutant that double counts and loses a framing error in one stretch passes the old sum check and fails the new one; bench 16 of 16; mutants 28 of 30 and 20 of 20,2,,,,,,,,,status-bench-2.rst
spares-1,09c8591,spare stage on route-12's placed database (development): 91 clusters; 1001 spares and 273 ties; farthest row site 136.2 um against 150; six faults and a removed cluster fail the check,2,,,,,,,,,spares-1.rst
spares-2,1257aca,spare stage through the flow with the counters in the RTL (development): stops on unclocked spare flops; the clock report; a rebuffer chain after the tree; tie net names; then the ECO stage's own rebuffer chain (-0.957 ns),2,,65439,-0.199,-0.631,0.007,0,,2944728,spares-2.rst
eco-9,1257aca,setup repair variants of the ECO stage on spares-2's base (estimates before routing): chains removed and repaired without buffering +0.04 ns,2,,,0.04,,0.03,,,,eco-9.rst
route-13,9eb216e,release 1.3 candidate: base from a clean checkout of 1257aca in one piece; ECO stage again at 9eb216e; SIGNOFF FAIL on electrical only (two table SRAM outputs at 147 and 109 fF against 64: far diodes); LEF pins moved (128 of 198); no release,2,87719,65439,0.092,0.000,0.031,0,0,2944728,route-13.rst
route-14,7c6c5f7,route-13's base (clean clone of b864f90; base DEF equal to route-13's) and the ECO stage's first pass with the far-diode step: 4 diodes moved; electrical 19 of 19 on the first pass's database; setup -0.032 ns before the second pass (stopped); no release (pins moved),2,,65439,-0.032,,0.031,,,2944728,route-14.rst
status-bench-3,b864f90,the long bench cases decision_wrap and nosig_saturation on the per-packet bench: both BENCH PASS,2,,,,,,,,,status-bench-3.rst
route-15,78b05ae,release 1.3 candidate from a clean checkout: pins at release 1.2's places (abstract LEF 0 differences); base -0.807 ns; ECO first pass routed: -0.202 ns and two buffer outputs over 300 fF at sign-off; second pass routed: -0.464 ns (13 endpoints) and one fanout buffer at 323.6 fF at sign-off; stopped in the sign-off run; no release,2,,,-0.464,,0.030,0,,2944728,route-15.rst
route-16,c15877f,release 1.3 build from a clean clone (base at a947602; ECO four passes then the legal-place step at c15877f): first sign-off FAIL on placement alone (one diode 0.74 um inside a partial blockage); after the legal-place step SIGNOFF PASS amc 28 checks; own checks passed; LEF pins 0 differences,2,87955,65439,0.032,0.000,0.030,0,0,2944728,route-16.rst
release-4,c15877f,release bars on route-16's database with the locked limits beside: SIGNOFF PASS amc 30 checks; release true; record within 2%,2,87955,65439,0.032,0.000,0.030,0,0,2944728,release-4.rst
