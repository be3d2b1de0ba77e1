run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
cre_slice-synth-1,uncommitted,cre_slice,synth,,,,,,6079,30510,first synthesis of the RTL in the work tree; outline sized from its area
cre_slice-place-1,uncommitted,cre_slice,place,0.040,0.000,-0.017,1,,6378,36438,ideal clocks; setup SS; hold FF; 46.0% utilization
cre_top-synth-1,uncommitted,cre_top,synth,,,,,,7571,51337,COLLECTIVES 16; 8 gives 37760 cells and 24 gives 63862
cre_slice-place-2,9b3b329,cre_slice,place,0.020,0.000,-0.017,0,,6381,36288,supply pins joined after placement; level and floorplan checks pass
cre_top-place-1,uncommitted,cre_top,place,-0.024,-0.499,-0.006,0,,121294,67978,slice views from its placed database; 120 constant rail outputs unconstrained
cre_slice-cts-1,9b3b329,cre_slice,cts,-0.002,-0.002,-0.000,,,,,first tree; skew 276 ps; clock slew 72.8 ps at macro clock pins; 2364 hold buffers
cre_top-synth-2,0c4f5f9,cre_top,synth,,,,,,5426,36491,COLLECTIVES 8; engine 280195 cells
cre_top-place-2,0c4f5f9,cre_top,place,0.099,0.000,-0.006,0,,119057,52630,COLLECTIVES 8; ideal clocks; slice views from cre_slice-place-2
cre_top-place-3,a236426,cre_top,place,0.098,0.000,-0.000,0,,119181,54179,fences below the slices; no scan; slice views from cre_slice-place-2; register to register +0.114; 16.8% of routing resources
cre_slice-place-3,a236426,cre_slice,place,0.057,0.000,-0.012,187,,6736,36508,SDFH scan flops with SI on own QN; flop area +25%; 48.6% utilization; overflow in the channels of banks 1 and 2
cre_top-place-4,a236426,cre_top,place,0.070,0.000,0.006,0,,120014,55043,SDFH scan flops on the fences of cre_top-place-3; slice views from cre_slice-place-3; scan_en four cycles in the flow (first try at one cycle: wns -0.347 tns -390.2)
cre_slice-place-4,8f7ce85,cre_slice,place,0.055,0.000,-0.010,0,,6745,36581,soft blockages over the bank channels and gaps; density 0.66
cre_slice-cts-2,8f7ce85,cre_slice,cts,-0.009,,0.000,,,,,macro clock pins on buffers of their own; root buffer at the port; 1284 hold buffers; no chains
cre_slice-route-1,8f7ce85,cre_slice,final,0.027,0.000,0.005,0,0,4930,38544,signoff figures; chains stitched; 4572 hold buffers; IR 1.51%; shift -0.469 before the 4.5 ns budgets
cre_slice-route-2,37f7302,cre_slice,final,0.025,0.000,0.001,0,0,4992,39223,signoff figures; denser straps IR 0.56%; 4 port slews over; utilization 53.001%
cre_top-route-1,f307a8a,cre_top,grt,-0.006,,0.000,1060,,,,slice trunk and rail roots; 11528 hold buffers; global routing congested under slices 3 and 4
cre_slice-route-3,9202f35,cre_slice,final,0.014,0.000,0.013,0,0,5167,39472,signoff figures after the ECO stage; SIGNOFF PASS; 8 port buffers; 2188 hold buffers with HB cells at 20 ps; utilization 54.26%
cre_top-route-2,5ec2aad,cre_top,final,0.009,,-0.384,0,0,8007,53616,29.97 um strip; fences dropped after global placement; tree below the slice trunk; 4849 hold buffers; router clean; sign-off open (see pending)
cre_top-route-3,ea37d3d,cre_top,final,-0.055,-0.091,0.009,0,0,8105,,signoff figures after the ECO stage; west chains from slice 3; chain 3 ends on core flops; 28 clock delay buffers on early port registers; 1811 hold cells; IR and setup on 4 rail ports open (see pending)
cre_top-route-4,ea4d07a,cre_top,final,-0.026,-0.068,0.004,0,0,8005,53717,signoff figures after the ECO stage; M8 and M9 at 2 um / 5.4 um; fed from a 40 um bump array, IR 1.52% / 1.63% passes; rail port setup mended; 56 slew misses from ECO buffers placed without parasitics
cre_top-route-5,67ee2a5,cre_top,final,0.039,0.000,0.008,0,0,8001,,signoff figures; cre_top-route-4's routed block through the ECO again: slew repair on placement estimates, hold repair keeps 30 ps of setup; 27 checks pass; slew 4 ps over on 1 pin at SS and 11 at FF
cre_top-route-6,246bc5c,cre_top,final,0.031,0.000,0.008,0,0,8004,,signoff figures; cre_top-route-4's routed block through the ECO with a slew mend on the extraction (7 nets cut into groups, 24 drivers made stronger); no pin over 100 ps; SIGNOFF PASS
cre_slice-cts-3,a5e36a0,cre_slice,cts,-0.004,,,,,,,clock tree by structure (leaf drivers of 16 registers within 24 um; four levels of BUFx16f); registers 225-258 ps at SS on placement parasitics; chains by clock leaf; scan data hold margin 8 ps; 903 hold cells
cre_top-cts-1,e2ff0a9,cre_top,cts,,,,,,,,trunk with one BUFx16f per direction at branch points and at most 80 um apart; rail trees by structure; flat clock check on placement parasitics: insertion 575.6 ps and skew 68.8 ps at SS; 546 hold cells
cre_slice-route-4,4017964,cre_slice,final,0.092,0.000,0.008,0,0,4842,36213,signoff figures; drain of a9c07ec; core 453 rows; clock latency 218 ps and skew 29.7 ps; utilization 53.40%; SIGNOFF PASS
cre_top-route-7,b715b10,cre_top,final,0.028,,0.001,0,0,,,flow figures after the ECO stage (not signed off); slices of cre_slice-route-4; flat timing passes every corner and mode; insertion 529.6 ps and skew 79.2 ps at SS; 8 clock pins over 60 ps
cre_slice-route-5,850fa03,cre_slice,final,0.112,0.000,0.005,0,0,4836,36157,signoff figures; root clock net split by a repeater; core 461 rows; utilization 52.43%; clock latency 236.8 ps and skew 26.8 ps; rpt_data[28] at 104.3 ps fails electrical
cre_top-route-8,850fa03,cre_top,final,0.046,,0.001,0,0,7617,50037,signoff figures of a partial run; slices of cre_slice-route-5; die 160.65 um with 4 bump rows; IR drop VSS 1.82% fails; drc not run
cre_slice-route-6,5a6df81,cre_slice,final,0.108,0.000,0.006,0,0,4836,36160,signoff figures of release run 1; slice M7 straps at 5.4 um; 12 output ports buffered in the ECO; utilization 52.44%; IR 0.52%; SIGNOFF PASS
cre_top-route-9,5a6df81,cre_top,final,0.046,,0.001,0,0,7617,50037,signoff figures of release run 1; IR VSS 1.23%; SIGNOFF PASS; flat setup -36.1 ps, hold -18.3 ps and skew 164.1 ps fail the own checks
cre_top-route-10,d1cc3a5,cre_top,final,0.033,,0.004,0,0,7669,50543,signoff figures of release run 2; slices of cre_slice-route-6 (rebuilt identically) with views that read their extraction back; 4 delay buffers a rail; SIGNOFF PASS; flat setup +18.4 ps and hold +2.7 ps; skew 96.8 ps at SS; trunk wire below M5 304.8 um fails
cre_slice-route-7,d4372c9,cre_slice,final,0.035,0.000,0.007,0,0,4845,36220,signoff figures; two-frame drain and reserved header bits out of the frame entries (2ce3396); scan_en timed in shift; ECO port buffers from 60 ps and halfway to far drivers; IR 0.51%; utilization 52.50%; SIGNOFF PASS
cre_top-route-11,1aa0ea3,cre_top,final,0.026,,0.007,0,0,9242,60436,signoff figures; slices of cre_slice-route-7; tracker counts opened slots (ac9a40d); scan_en timed in shift; 3 delay buffers a rail; SIGNOFF PASS; flat setup +7.6 ps func and -1303.3 ps shift at SS (scan_en chain); skew 90.4 ps; two clock pins at 61.8 ps; trunk wire below M5 332.9 um
cre_top-route-12,97e09b2,cre_top,final,0.022,,0.002,0,0,9214,60144,signoff figures; slices of cre_slice-route-7; trunk runs to the slice pins at 40 um (b1c68ce); 4 delay buffers a rail; port paths into the slices held against 22 ps; 13 SLVT and 17 RVT threshold swaps; SIGNOFF PASS; worst clock pin 52.2 ps; flat setup +22.1 ps func and -1301.0 ps shift at SS; flat hold +0.5 ps; skew 82.9 ps; trunk wire below M5 342.7 um
cre_top-route-13,88c0221,cre_top,final,0.022,,0.002,0,0,9214,60144,signoff figures; layout of cre_top-route-12 with the 74 trunk nets below M5 routed again (7153054) and 98 input port buffers into the slices swapped to RVT (88c0221); SIGNOFF PASS; trunk wire below M5 323.8 um; flat setup +22.0 ps func and -1301.5 ps shift at SS; flat hold +1.0 ps; skew 83.4 ps; worst clock pin 52.2 ps
