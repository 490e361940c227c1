run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,timer,note
synth-1,62f3e95,synthesis,-4.399,-1489.6,,,,4795530,synthesis (ideal clocks; fan-out wires; before repair),72410 cells; 15043 registers; area includes the 14 SRAMs
place-1,62f3e95,detail_place,-0.548,-8.78,,,,5038000,OpenROAD (ideal clocks; placement parasitics; no repair),54.13% of the core; worst at bank 6 write data enable
route-1,working tree before dab5d2f,eco,-5.606,-8083,0.137,0,0,,sign-off slack check,tree builder; clk_core 4.82-4.87 ns; scan_en into clk_bx/clk_cav chains
route-2,working tree before dab5d2f,eco,0.118,0,0.008,0,0,,sign-off slack check,hand-built tree; hold buffers 1.88%
route-4,working tree before dab5d2f,eco,-0.373,-45.0,0.040,0,0,,sign-off slack check,tree tuned in the router's timer; bank 6 capture clocked early
route-5,working tree before dab5d2f,eco,0.034,0,0.085,0,0,1011941,sign-off slack check,tree balanced in OpenROAD; hold buffers 0.85%; area is standard cells
signoff-1,b39c689,final,-0.037,,0.042,0,0,1011850,sign-off (whole run),SIGNOFF FAIL: gatesim power ir slack constrained; DRC and LVS pass; clk_core insertion 4.837 ns by the own check
route-6,working tree on 37343c9 (committed as e9194b4),eco,0.292,0,0.071,0,0,,sign-off slack check,forks at the centre; measured pads; clk_core insertion 3.832 ns; hold buffers 0.402%
signoff-2,f84c044,final,0.292,0,0.071,0,0,1012120,sign-off (whole run),SIGNOFF PASS: 28 passed; own checks 6 of 6; clk_core insertion 3.832 ns; power 288.9 mW
route-7,a382971,final,0.292,0,0.071,0,0,,sign-off timing checks,signoff-2's layout rebuilt; flow against sign-off timing compared (runs/09); scan_en timed in shift
route-8,working tree on 2a659e8,final,0.242,0,0.029,0,0,,sign-off timing and layout checks,ECO in plain timing with 0.015 ns hold margin; flow read 0.163 / 0.036; hold buffers 0.36%
signoff-3,2becc18,final,0.242,0,0.029,0,0,1011580,sign-off (whole run),SIGNOFF PASS: 30 passed incl. lock and rebuilt; own checks 6 of 6; clk_core insertion 3.832 ns; power 288.9 mW
release-1.0,2becc18,final,0.242,0,0.029,0,0,1011580,sign-off --release,"SIGNOFF PASS: 31 passed incl. lock, rebuilt and record"
drain-1,4feea56,rtl,,,,,,,drain rule check (RTL simulation),24 of 24 drains with an entry unread met the rule; drained stuck at 1 fails it; own checks 7 of 7 on the signoff-3 layout
route-9,24e2f6e,final,0.073,0,0.017,,,,sign-off slack check,"177 gates as 793 clones of up to 12 registers; clocks FAIL (2,289 pins over 150 ps at tt); clk_core insertion 4.110 ns; power 250.0 mW"
route-10,working tree on 24e2f6e,eco,0.146,0,0.023,,,,flow ECO timing,"clones of up to 8 within 100 um, 1,361 gates; clk_core insertion 4.055 ns, skew 0.514 ns; power 255.1 mW"
route-11,working tree on a767cfd,clock_plan,,,,,,,flow clock plan,"late gates fed from their region buffer; the plan's aim rose from 3.835 to 4.006 ns, dropped"
route-12,6d5f41b,eco,-0.844,,0.068,,,,flow ECO timing,"make signoff stopped after the layout: cmd_valid to the gated response words -0.63 ns at ss"
signoff-5,0098bd9,final,0.153,0,0.105,0,0,1023617,sign-off (whole run),"SIGNOFF FAIL: rtl (RTL reader, fixed in 85d292e); goals (power 257.4 mW) and rebuilt open; own checks 8 of 9, clock schedule open"
route-13,b73b811,eco,0.145,0,0.073,,,,sign-off slack check,"ECO on the router's extraction; clock schedule check on its SPEF: clk_core insertion 4.051 ns, bank 3 low offset 0.086 ns; on OpenROAD's extraction 3.891 ns and 0.027 ns"
route-14,874aaed,eco,0.114,0,0.114,,,,flow ECO timing,"ECO on OpenROAD's extraction, refeeds by the worse half; clock schedule check passed: insertion 3.891 ns, skew 0.487 ns, offsets 0.173 to 0.410 ns"
signoff-6,0558425,final,0.146,0,0.114,0,0,991819,sign-off (whole run),"SIGNOFF OPEN: 29 passed; rebuilt and goals (power 255.9 mW) open, both listed; own checks 9 of 9"
release-1.1,5ad2aa0,final,0.146,0,0.114,0,0,991819,sign-off (release bars),"SIGNOFF FAIL: goals (power 255.9 mW against 245, listed but not taken at a release); 31 passed, rebuilt and record among them"
rebuild-1.0a,2becc18,final,0.242,0,0.029,0,0,1011600,sign-off (whole run),"SIGNOFF FAIL on the lock check alone (tb/drain_rule_tb.sv added after this commit); release 1.0's figures reproduced; own checks 6 of 6"
rebuild-1.0b,fc9945b,final,0.242,0,0.029,0,0,1011600,sign-off (whole run),"SIGNOFF PASS, 30 checks, lock passed; release 1.0's figures reproduced; own checks 7 of 7"
route-15,working tree before e2c8dad,eco,-0.728,,0.107,,0,,layout timing (ECO),"SRAM gates beside their pins; scan_en into the SRAM gates SCE at -1.053 ns stopped setup repair"
route-16,working tree before c10dbea,eco,0.059,0,0.112,,0,,layout timing (ECO extraction),"clk_core 4.025 ns at ss (region padded past the cap); bank 5 feed alternated"
route-17,c10dbea,eco,0.131,0,0.109,,0,,sign-off slack check (--only),"power 220.8 mW; clk_core 3.929 ns, skew 0.523 ns; offsets 0.206 to 0.349 ns"
signoff-7,89701d7,final,0.131,0,0.109,0,1,986020,sign-off (whole run),"SIGNOFF FAIL on drc (one met3 hole of 0.09 um2, rule m3.7) and rebuilt; 29 passed; power 220.8 mW"
signoff-8,ddc1841,final,0.131,0,0.109,0,0,986020,sign-off (whole run),"SIGNOFF FAIL on rebuilt alone (views of release 1.1 committed), 30 passed; own checks 10 of 10; power 220.8 mW"
release-1.2,0be5fe3,final,0.131,0,0.109,0,0,986020,sign-off (release bars),"SIGNOFF PASS, 32 checks, rebuilt 13 of 13 and record 23 of 23; make handoff left the views unchanged"
signoff-9,33928ef,final,-0.244,,0.109,0,,,flow timing after ECO repair,"make signoff on a clean clone; stopped at make handoff (615 unread nets without parasitics); patch shared nets by simulated words"
signoff-10,33695a3,final,-0.234,,0.109,0,,,flow timing after ECO repair,"make signoff on a clean clone; stopped at make handoff (221 nets left unrouted by a repair round); its netlist failed the PI clamp bench in 9 samples"
signoff-11,f8b85f4,final,-0.616,71.22,0.108,0,0,986920,sign-off (whole run),"SIGNOFF FAIL on rebuilt alone (views of release 1.2 committed), slack open (pending), 30 passed; own checks 12 of 12; power 221.5 mW; ECO 2005 cells removed, 1889 added"
release-1.3,f2f5a56,final,-0.616,71.22,0.108,0,0,986920,sign-off (release bars),"SIGNOFF FAIL on slack alone, 32 passed, rebuilt 14 of 14 and record 23 of 23; make handoff left the views unchanged"
eco-a1,pre-ba2e845,eco_repair,-0.010,,0.110,0,,,flow timing after ECO repair,"method A trial 1: patch by proof (619 out, 626 in) on release 1.3's repair rules; stopped: a start cell off the changed paths moved"
eco-a2,pre-ba2e845,eco_repair,-0.172,,0.109,0,,,flow timing after ECO repair,"method A trial 2: start cells put back, favor_timing_closing, aim 0.05 ns; stopped: a start cell moved 10.58 um by legalization"
eco-a3,pre-ba2e845,eco_repair,-1.087,,0.109,0,,,flow timing after ECO repair,"method A trial 3: grown cells sized back when they cannot stay within two rows, favor_timing; stopped by hand"
eco-a4,ba2e845,eco,-0.130,2.795,0.109,0,,,sign-off (slack check alone),"method A trial 4, the best legal ECO: flow -0.131 ns; 45 endpoints miss; 372 start cells resized, 172 moved, 3341 nets rerouted"
layout-b,c00e91b,final,0.166,,0.052,0,,,sign-off (slack and electrical checks),"method B, the new layout in a clone of its own: flow +0.284 ns setup, +0.052 ns hold; synthesis arrival 7.348 / 7.393 ns at the drive / integrator registers (release 1.2 7.614 / 7.523)"
signoff-12,2802b5c,final,0.166,0,0.052,0,0,994944,sign-off (whole run),"make signoff on a clean clone: SIGNOFF FAIL on rebuilt alone (views of release 1.3 then committed), 30 passed; own checks 12 of 12; power 222.6 mW; new layout of the clamped RTL"
release-1.4,55c4dd0,final,0.166,0,0.052,0,0,994944,sign-off (release bars),"SIGNOFF PASS, 32 passed, rebuilt 13 of 13 and record 23 of 23; frozen and levels not applicable; tb/pending empty"
ci-1.4,0cef189,final,,,,,,,CI dry run,".ci/run on a clean clone: 13 of 13 steps in 3247 s, equivalence proved in full, ECO with the empty patch unchanged"
ci-1.4b,661d541,final,,,,,,,CI dry run,".ci/run on a clean clone: 13 of 13 steps in 2982 s"
sdc-15,f856017,final,0.166,0,0.052,,,,sign-off (sdc and slack checks),"release 1.4's layout (digests equal to its record) with the SRAM budget in the constraints: sdc 24 of 24, slack 42 of 42; SRAM read setup +3.343 ns at ss"
latency-1,9b41cef,rtl,,,,,,,own check (loop pin-to-pin latency),"25 sizes: 16 gives 332.3 ns, 17 to 19 give 312.3 to 312.9 ns, 20 to 40 meet 300 ns (40: 212.6 ns)"
signoff-13,f856017,final,0.478,0,0.023,0,0,1031449,sign-off (whole run),"make signoff on a clean clone: SIGNOFF FAIL on rebuilt alone (views of release 1.4 then committed), 30 passed; own checks 15 of 15; power 223.0 mW; flow +0.340 / +0.022 ns"
release-1.5,3645e30,final,0.478,0,0.023,0,0,1031449,sign-off (release bars),"SIGNOFF PASS, 32 passed, rebuilt 13 of 13 and record 23 of 23; frozen and levels not applicable; tb/pending holds the own latency check's rows for 16 to 19 multipliers"
ci-1.5,a1603d9,final,,,,,,,CI dry run,".ci/run on a clean clone with an empty environment and HOME: 13 of 13 steps in 3544 s; the start digests equal signoff-13's; equivalence proved in full (1,624 and 35,714 points)"
