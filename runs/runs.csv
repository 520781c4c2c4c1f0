run,commit,level,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
1,7198b96,compare_partition,place,21526,+0.454,0.000,-0.030,136,n/a,,COMPARE_CELLS 16
1,7198b96,compare_partition,cts,21526,+0.144,0.000,+0.150,n/a,n/a,,COMPARE_CELLS 16
1,7198b96,timing_unit,place,15533,+1.149,0.000,+0.091,5,n/a,,COMPARE_CELLS 16
1,7198b96,timing_unit,cts,15533,+1.032,0.000,+0.158,n/a,n/a,,COMPARE_CELLS 16
2,d1e8042,compare_partition,place,19033,+0.464,0.000,-0.030,405,n/a,187001.8,COMPARE_CELLS 14
2,d1e8042,compare_partition,cts,19033,+0.156,0.000,+0.150,n/a,n/a,194121.2,COMPARE_CELLS 14
2,d1e8042,timing_unit,place,14294,+0.876,0.000,+0.145,59,n/a,209083.0,COMPARE_CELLS 14
2,d1e8042,timing_unit,cts,14294,+0.803,0.000,+0.157,n/a,n/a,212735.3,COMPARE_CELLS 14
3,929ada8,compare_partition,cts,19033,+0.156,0.000,+0.150,n/a,n/a,194121.2,matched top clock tree
3,929ada8,timing_unit,place,14294,+1.168,0.000,+0.146,10,n/a,210285.4,matched top clock tree
3,929ada8,timing_unit,cts,14294,+0.807,0.000,+0.150,n/a,n/a,213908.9,matched top clock tree
4,bbbb09f,compare_partition,place,19033,+0.523,0.000,-0.007,188,n/a,212405.0,scan swapped and stitched
4,bbbb09f,compare_partition,cts,19033,+0.207,0.000,+0.150,n/a,n/a,219793.3,scan swapped and stitched
4,bbbb09f,timing_unit,place,14959,+1.353,0.000,+0.146,5,n/a,237278.8,scan swapped and stitched
4,bbbb09f,timing_unit,cts,14959,+0.965,0.000,+0.150,n/a,n/a,241703.1,scan swapped and stitched
5,85ab0eb,compare_partition,final,19033,+0.019,0.000,+0.136,0,0,234367.3,first routed run; 63.9% utilization
5,85ab0eb,timing_unit,final,14959,-0.625,-3.183,+0.167,0,0,256715.0,scan_en held to the core period in the flow
5,85ab0eb,flat,final,,-0.428,-0.719,+0.141,,,,flat timing of both levels; host queue read path
6,247e486,compare_partition,final,19033,+0.139,0.000,+0.124,0,0,235642.2,outline sized for the routed cell area
6,247e486,timing_unit,final,13386,+0.078,0.000,+0.162,0,0,252173.1,queue read pipelined; scan_en at the shift period in the flow
6,247e486,flat,final,,+0.078,0.000,+0.141,,,,flat timing of both levels; skew 0.342 ns; insertion 5.682 ns
8,e9eb065,compare_partition,final,19033,+0.061,0.000,+0.125,0,0,236653.2,pin buffers on every output; own slot budget 2.0 ns
8,e9eb065,timing_unit,final,13386,+0.125,0.000,+0.171,0,0,252096.8,
8,e9eb065,flat,final,,+0.061,0.000,+0.128,,,,flat; skew 0.342 ns; insertion 5.905 ns; partition sign-off failed clocks and electrical
9,1a4ebea,compare_partition,final,19033,+0.004,0.000,+0.131,0,0,237889.4,50 um clock clusters; partition SIGNOFF PASS
9,1a4ebea,timing_unit,final,13386,+0.087,0.000,+0.164,0,0,253261.6,
9,1a4ebea,flat,final,,+0.004,0.000,+0.131,,,,flat; skew 0.554 ns; insertion 6.543 ns; partition hold buffers 2.07%
10,d806452,compare_partition,final,19033,+0.057,0.000,+0.120,0,0,237236.3,80 um clock clusters; partition SIGNOFF PASS; set aside
10,d806452,timing_unit,final,13386,+0.060,0.000,+0.150,0,0,253500.6,sign-off setup -0.053 ns on an SRAM read path; set aside
10,d806452,flat,final,,+0.057,0.000,+0.119,,,,flat; skew 0.311 ns; insertion 5.940 ns; hold buffers 1.57% and 0.62%; set aside
11,435c9ef,compare_partition,final,19033,+0.015,0.000,+0.073,0,0,237620.4,sign-off's extraction in the flow; eco stage 1 round; partition SIGNOFF PASS
11,435c9ef,timing_unit,final,13386,+0.100,0.000,+0.140,0,0,258634.3,port buffers kept; sign-off failed clock slew at 7 pins (154 ps)
11,435c9ef,flat,final,,+0.033,0.000,+0.099,,,,flat; skew 0.530 ns; insertion 6.298 ns; hold buffers 1.78% and 0.58%
12,6b5a203,compare_partition,final,19033,+0.152,0.000,+0.050,0,0,238505.0,make signoff from a clean checkout; utilization 61.04% over the check's 61%
12,6b5a203,timing_unit,route,13386,,,,1,,,stopped at the first global route on one gcell edge one track over
13,a86bd73,compare_partition,final,19033,+0.078,0.000,+0.049,0,0,239688.6,make signoff from a clean checkout; partition SIGNOFF PASS; 60.8% utilization
13,a86bd73,timing_unit,final,13386,+0.218,0.000,+0.129,0,0,261655.9,top SIGNOFF PASS
13,a86bd73,flat,final,,+0.215,0.000,+0.100,,,,flat; skew 1.429 ns (failed); insertion 7.244 ns; hold buffers 1.34% and 0.93%
14,a35926b,compare_partition,final,19033,+0.078,0.000,+0.049,0,0,239688.6,release 1.0; make signoff from a clean checkout; SIGNOFF PASS
14,a35926b,timing_unit,final,13386,+0.218,0.000,+0.129,0,0,261731.0,release 1.0; branches matched on the routed parasitics; SIGNOFF PASS
14,a35926b,flat,final,,+0.215,0.000,+0.100,,,,flat; skew 0.543 ns; insertion 6.732 ns; hold buffers 1.34% and 0.94%
15,7304f22,compare_partition,final,19033,+0.078,0.000,+0.049,0,0,239688.6,release commit; make signoff from a clean checkout; same figures as run 14
15,7304f22,timing_unit,final,13386,+0.218,0.000,+0.129,0,0,261731.0,release commit; SIGNOFF PASS
15,7304f22,flat,final,,+0.215,0.000,+0.100,,,,flat; skew 0.543 ns; insertion 6.732 ns; hold buffers 1.34% and 0.94%
16,8078844,timing_unit_eco1,eco,13386,+0.092,0.000,+0.132,n/a,0,,ECO 1 script on release 1.0's routed top; 560 gates and 92 repair buffers; 0 release cells moved
16,8078844,timing_unit_eco1,final,13386,+0.092,0.000,+0.132,n/a,0,268715.2,ECO 1 after fill; frozen check passed; 652 cells added
16,8078844,flat,final,,+0.092,0.000,+0.100,,,,flat with ECO 1's top; skew 0.516 ns; insertion 6.749 ns; top hold buffers 0.91%
17,21dce02,compare_partition,final,19033,+0.078,0.000,+0.049,0,0,239688.6,make signoff from a clean checkout; SIGNOFF PASS; same figures as run 14
17,21dce02,timing_unit,final,13386,+0.218,0.000,+0.129,0,0,261731.0,release 1.0 rebuilt; SIGNOFF PASS; same figures as run 14
17,21dce02,timing_unit_eco1,final,13386,+0.092,0.000,+0.132,n/a,0,268715.2,ECO 1; SIGNOFF PASS; same figures as run 16
17,21dce02,flat,final,,+0.092,0.000,+0.100,,,,flat with ECO 1's top; release 1.0's flat figures repeated run 14's
18,f57fcee,compare_partition_eco2,final,19033,+0.077,0.000,+0.049,n/a,0,239383.3,ECO 2 on release 1.0's partition; 181 hold buffers out; 18 spare groups; SIGNOFF PASS
18,f57fcee,timing_unit_eco2,final,13386,+0.091,0.000,+0.049,n/a,0,282425.9,ECO 2 on release 1.1's top; 192 spare groups; 2 P0 delay cells; SIGNOFF PASS
18,f57fcee,flat,final,,+0.091,0.000,+0.052,,,,flat with both ECO 2 levels; hold at P0's return_in
19,049f7b4,compare_partition,final,19033,+0.078,0.000,+0.049,0,0,239688.6,make signoff from a clean checkout; SIGNOFF PASS; same figures as run 14
19,049f7b4,timing_unit,final,13386,+0.218,0.000,+0.129,0,0,261731.0,release 1.0 rebuilt; SIGNOFF PASS; same figures as run 14
19,049f7b4,timing_unit_eco1,final,13386,+0.092,0.000,+0.132,n/a,0,268715.2,ECO 1; SIGNOFF PASS; same figures as run 16
19,049f7b4,compare_partition_eco2,final,19033,+0.077,0.000,+0.049,n/a,0,239383.3,ECO 2; SIGNOFF PASS; same figures as run 18
19,049f7b4,timing_unit_eco2,final,13386,+0.091,0.000,+0.049,n/a,0,282425.9,ECO 2; SIGNOFF PASS; same figures as run 18
19,049f7b4,flat,final,,+0.091,0.000,+0.052,,,,flat with both ECO 2 levels; releases 1.0 and 1.1 repeated run 17
20,6cdaf4d,timing_unit_eco3,final,13386,+0.090,0.000,+0.049,n/a,0,282425.9,ECO 3 development build; equiv frozen electrical slack goals pass; 13 spares used; 28 nets rerouted
20,6cdaf4d,flat,final,,+0.089,0.000,+0.052,,,,flat with release 1.3's top and release 1.2's partition
21,f535456,compare_partition,final,19033,+0.078,0.000,+0.049,0,0,239688.6,make signoff from a clean checkout; SIGNOFF PASS; same figures as run 19
21,f535456,timing_unit,final,13386,+0.218,0.000,+0.129,0,0,261731.0,release 1.0 rebuilt; SIGNOFF PASS; same figures as run 19
21,f535456,timing_unit_eco1,final,13386,+0.092,0.000,+0.132,n/a,0,268715.2,ECO 1; SIGNOFF PASS; same figures as run 19
21,f535456,compare_partition_eco2,final,19033,+0.077,0.000,+0.049,n/a,0,239383.3,ECO 2; SIGNOFF PASS; same figures as run 19
21,f535456,timing_unit_eco2,final,13386,+0.091,0.000,+0.049,n/a,0,282425.9,ECO 2; SIGNOFF PASS; same figures as run 19
21,f535456,timing_unit_eco3,final,13386,+0.090,0.000,+0.049,n/a,0,282425.9,ECO 3; SIGNOFF PASS; same figures as run 20
21,f535456,flat,final,,+0.089,0.000,+0.052,,,,flat with release 1.3's top and release 1.2's partition; earlier releases repeated run 19
22,before 275b7a1,compare_partition_v2,final,19364,+0.253,0.000,+0.086,n/a,0,232650.0,release 2.0 first routed builds with the first gate sets; 11.48 then 11.25 mW
23,fdfbc26,compare_partition_v2,final,18943,+0.091,0.000,+0.101,n/a,0,233420.0,release 2.0; SIGNOFF PASS; 11.80 mW
23,fdfbc26,timing_unit_v2,final,12123,+0.198,0.000,+0.129,n/a,0,215000.0,release 2.0; 120.65 mW in all
24,fdfbc26,compare_partition_v2,final,18943,+0.091,0.000,+0.101,n/a,0,233420.0,make signoff from a clean checkout; SIGNOFF PASS; layout of run 23
24,fdfbc26,timing_unit_v2,final,12123,+0.198,0.000,+0.129,n/a,0,215000.0,make signoff from a clean checkout; SIGNOFF PASS; Liberty check failed at ss (-0.052 ns at channel_out bit 12)
24,fdfbc26,flat,final,,+0.090,0.000,+0.101,,,,flat across release 2.0's levels; netlists without antenna diodes
25,8037402,compare_partition_v2,final,18943,+0.091,0.000,+0.101,n/a,0,233420.0,make signoff from a clean checkout; SIGNOFF PASS; layout of run 23
25,8037402,timing_unit_v2,final,12123,+0.198,0.000,+0.129,n/a,0,215000.0,make signoff from a clean checkout; SIGNOFF PASS; every measurement passed; exit 0
25,8037402,flat,final,,+0.090,0.000,+0.101,,,,flat across release 2.0's levels with antenna diodes; Liberty check -0.029 ns ss; -0.016 ns tt; -0.008 ns ff
26,8037402,compare_partition,final,19033,+0.078,0.000,+0.049,0,0,239688.6,make signoff-releases from a clean checkout; SIGNOFF PASS; layout of run 21
26,8037402,timing_unit,final,13386,+0.218,0.000,+0.129,0,0,261731.0,release 1.0; SIGNOFF PASS; flat setup +0.206 ns with antenna diodes
26,8037402,timing_unit_eco1,final,13386,+0.092,0.000,+0.132,n/a,0,268715.2,ECO 1; SIGNOFF PASS
26,8037402,compare_partition_eco2,final,19033,+0.077,0.000,+0.049,n/a,0,239383.3,ECO 2; SIGNOFF PASS
26,8037402,timing_unit_eco2,final,13386,+0.091,0.000,+0.049,n/a,0,282425.9,ECO 2; SIGNOFF PASS
26,8037402,timing_unit_eco3,final,13386,+0.090,0.000,+0.049,n/a,0,282425.9,ECO 3; SIGNOFF PASS; spare distance listed open
26,8037402,flat,final,,+0.089,0.000,+0.051,,,,flat with release 1.3's top and release 1.2's partition with antenna diodes; exit 0 in 72 minutes
27,8037402,flat,final,,-1.577,-2830.950,,,,,release 2.0's routed layout timed flat at 8.333 ns; 4296 endpoints below 0
28,1048c4e,compare_partition_v3,final,19920,-0.033,-0.927,+0.043,n/a,0,241387.8,release 3.0 first build with release 2.0's RTL at 8.333 ns; utilization 61.2% over the band; 760 hold buffers
28,1048c4e,timing_unit_v3,final,12267,-0.306,-1.641,+0.091,n/a,0,284867.0,release 3.0 first build
28,1048c4e,flat,final,,-0.260,-5.944,+0.091,,,,76 endpoints below 0; partition power 13.675 mW
29,before 78c62c2,compare_partition_v3,final,19834,-0.002,-0.002,+0.092,n/a,0,242208.5,feedthrough minimum delays; 141 hold buffers; utilization 61.4%
29,before 78c62c2,timing_unit_v3,final,12267,-0.148,-0.839,+0.106,n/a,0,274952.5,partition reset driver; clock gates at the centre of their loads
29,before 78c62c2,flat,final,,-0.226,-1.700,+0.092,,,,host_rsp_ready into the event queue counts only
30,78c62c2,compare_partition_v3,final,19834,+0.002,0.000,+0.091,n/a,0,244499.5,outline derived again; utilization 60.1%
30,78c62c2,timing_unit_v3,final,12267,+0.029,0.000,+0.096,n/a,0,270545.7,die 4053.98 x 1607.52 um
30,78c62c2,flat,final,,+0.029,0.000,+0.091,,,,skew 0.537 ns at ss
31,b5de83a,compare_partition_v3,final,20017,+0.077,0.000,+0.102,n/a,0,238717.7,release 3.0 RTL; utilization 58.2%
31,b5de83a,timing_unit_v3,final,12497,+0.038,0.000,+0.092,n/a,0,278052.9,host output registers and late host inputs beside their pins
31,b5de83a,flat,final,,+0.038,0.000,+0.092,,,,skew 0.661 ns at ss; insertion 6.272 ns
32,729356e,compare_partition_v3,final,20017,+0.236,0.000,+0.102,n/a,0,232156.4,make signoff from a clean checkout with --record; SIGNOFF PASS (28 checks); 13.34 mW
32,729356e,timing_unit_v3,final,12497,+0.038,0.000,+0.092,n/a,0,278052.9,27 checks passed; mutant check still running when recorded; verdict open
32,729356e,flat,final,,+0.038,0.000,+0.092,,,,every own measurement passed (budgets and release comparison after their corrections); skew 0.661 ns
33,4373bbe,compare_partition_v3,final,20017,+0.236,0.000,+0.102,n/a,0,232156.4,make signoff from a clean checkout of the release commit; SIGNOFF PASS (29 checks); record compared with run 32
33,4373bbe,timing_unit_v3,final,12497,+0.038,0.000,+0.092,n/a,0,278052.9,SIGNOFF PASS (30 checks); figures recorded; 143.55 mW; 2 h 16 min in all
33,4373bbe,flat,final,,+0.038,0.000,+0.092,,,,every own measurement passed; skew 0.661 ns; insertion 6.272 ns
34,e73bb03,compare_partition_v3,place,19920,+0.636,0.000,-0.070,59,n/a,214769.7,release 2.0's RTL and flow at 8.333 ns (V3_PATCHES=v3/clock.patch); trial route congestion entries
34,e73bb03,timing_unit_v3,place,12267,+0.822,0.000,+0.148,5,n/a,239031.8,release 2.0's RTL and flow at 8.333 ns; utilization 54.0%
34,e73bb03,flat,place,,+0.661,0.000,,,,,ideal clocks and estimated wires; 0 endpoints below 0 and 2325 within 1.5 ns
35,3859a3f,timing_unit_v3,final,12367,+0.019,0.000,+0.090,n/a,0,275665.6,development build with v3/proposed/sram_gates.patch: 175 gates and 778 clock buffers and inverters (183 and 930 in run 33)
35,3859a3f,flat,final,,+0.019,0.000,+0.090,,,,skew 0.497 ns at ss; insertion 6.396 ns; Liberty check at ff failed by 0.015 ns of hold at one host input
36,4373bbe,compare_partition_v3,final,20017,+0.236,0.000,+0.102,n/a,0,232156.4,signoff run --release on run 33's build; SIGNOFF PASS (29 checks); record compared
36,4373bbe,timing_unit_v3,final,12497,+0.038,0.000,+0.092,n/a,0,278052.9,signoff run --release on run 33's build; SIGNOFF PASS (31 checks); record compared
37,49a7fd3,releases 1.0 to 1.3,final,,,,,,,,make signoff-releases from a clean checkout; all configurations SIGNOFF PASS but timing_unit_eco1 (routing check killed for memory)
38,49a7fd3,timing_unit_eco1,final,14716,+0.092,0.000,,n/a,0,,signoff run again alone on run 37's build; SIGNOFF PASS (32 checks)
39,690f5d0,timing_unit_v3,final,12497,+0.038,0.000,+0.092,n/a,0,,development build; sign-off timing and crossings with scan_en timed in shift; 24402 timed endpoints; crossings failed unlisted/shift until the shift entry was added
39,690f5d0,compare_partition_v3,final,20017,+0.236,0.000,+0.102,n/a,0,,development build; sign-off timing with scan_en timed in shift; 20918 timed endpoints
39,690f5d0,flat,final,,+0.038,0.000,+0.092,,,,shift: scan_en worst setup +13.528 ns at ss; with a 36 ns scan_en delay as a bad input 23052 endpoints failed
40,61d631b,compare_partition_v3,final,20017,+0.236,0.000,+0.102,n/a,0,232156.4,make signoff from a clean checkout; SIGNOFF PASS (28 checks); figures recorded
40,61d631b,timing_unit_v3,final,12497,+0.038,0.000,+0.092,n/a,0,278052.9,SIGNOFF PASS (30 checks); figures recorded; 143.55 mW; 2 h 4 min in all
40,61d631b,flat,final,,+0.038,0.000,+0.092,,,,every own measurement passed; shift setup +1.091 ns and hold +0.483 ns at ss with scan_en timed
41,61d631b,ci,final,,,,,,,,clean-clone run of .ci/run with an empty HOME; passed in 32 min 45 s; release 3.0's floorplan check in CI
42,c5349d9,compare_partition_v2,final,18943,+0.091,0.000,+0.101,n/a,0,233420.0,make signoff-v2 from a clean checkout; SIGNOFF PASS (28 checks); figures recorded
42,c5349d9,timing_unit_v2,final,12123,+0.198,0.000,+0.129,n/a,0,215000.0,SIGNOFF PASS (30 checks); figures recorded; 120.65 mW; 2 h 0 min in all
42,c5349d9,flat,final,,+0.090,0.000,+0.101,,,,every own measurement passed; shift setup +1.553 ns and hold +0.477 ns at ss with scan_en timed
43,61d631b,compare_partition_v3,final,20017,+0.236,0.000,+0.102,n/a,0,232156.4,signoff run --release on run 40's build; SIGNOFF PASS (29 checks); record compared
43,61d631b,timing_unit_v3,final,12497,+0.038,0.000,+0.092,n/a,0,278052.9,signoff run --release on run 40's build; SIGNOFF PASS (31 checks); record compared
