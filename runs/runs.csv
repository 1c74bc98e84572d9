run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
001,2026-12-20,aa10814,detailed placement (func SS ideal clocks),-0.179,-0.740,0.010,958,,39697,WAYS=3 RTL 92479a6; place density 0.40; overflow from 5-iteration global route; no CTS or timing repair; area is cells taps and macros; early sign-off fails on exceptions and sdc (see 001-first-placement.rst)
002,2026-12-20,aa10814,detailed placement (func SS ideal clocks),-0.162,-9.008,0.010,481,,40249,WAYS=4; place density 0.40; overflow from 5-iteration global route; no CTS or timing repair; area is cells taps and macros
003,2026-12-20,9765d32,detailed placement (func SS ideal clocks),0.057,0.000,0.010,1527,,40522,RTL 9765d32 (WAYS=4); early sign-off SIGNOFF PARTIAL with nothing failed; no CTS or timing repair; area is cells taps and macros
004,2026-12-20,2334248,global route (func; setup SS with route estimate; hold SS and FF sessions),-0.102,,-0.089,1953,,41304,RTL 9765d32; hold WNS after the global route with both corners in one session; 3521 hold buffers; detailed route first pass 22432 markers; ALLOW_OVERFLOW first pass (see 004-clock-tree-and-route.rst)
005,2026-12-20,98bcb55,global route (func; setup SS and hold SS/FF with route estimate),-0.182,,-0.062,184,,41265,RTL 9765d32; layer adjustments M2 0.25 M3 0.20 M4-M7 0.10; 8 overflow iterations; 3521 hold buffers; detailed route 419 markers after 9 passes when recorded (see 005-routed-signoff.rst)
