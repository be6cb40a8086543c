run,commit,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,core_area_um2,cells,note
r01,a1723f6,pfe_cluster,synthesis,-229,-87.5,,,,,74840,THREADS=8 first synthesis of the partition
r01,a1723f6,pfe_cluster,synthesis,,,,,,,57325,THREADS=3 from a copy of the package
r01,5d64613,pfe_cluster,synthesis,-1,,,,,,62143,THREADS=3 after the first partition edits
r01,5d64613,pfe_top,synthesis,-31,,,,,,97839,THREADS=3
r02,3b2905c,pfe_cluster,detail_place,-187,-502,,,,37131,57325,scan paths timed at 666 ps by the flow SDC
r02,3b2905c,pfe_top,detail_place,-911,-22200,,,,364736,98382,non-scan WNS -288 ps
r03,ef0a5b5,pfe_cluster,synthesis,-113,-39.5,,,,,57325,committed RTL before re-pipelining
r03,ef0a5b5,pfe_cluster,synthesis,-41,-3.06,,,,,61887,re-pipelined RTL without margin
r03,ef0a5b5,pfe_cluster,synthesis,62,0,,,,,62401,re-pipelined RTL with a 60 ps synthesis margin
r04,e996b66,pfe_cluster,final,10.9,0,-1.1,0,0,39594,61256,first routed partition; flow report at SS and FF before the ECO stage
r04,f6ddde3,pfe_cluster,final,19.4,0,9.2,0,0,39594,61256,with the ECO stage (1896 hold buffers); 36 edges over the reserve
r05,213f09b,pfe_top,detail_place,-497,-20.0,,,,,97901,functional mode; issue register; scan hops from pins and latches
r05,83f1a38,pfe_top,detail_place,-24,-0.80,,,,,97901,functional mode; stepping scan flops
r06,83f1a38,pfe_top,detail_route,,,,0,781,,97901,pins under M6 straps and merged partition obstructions; ECO stopped
r06,2780f83,pfe_top,final,,,,0,0,,97901,port bands of 12 um; 738 edges over the reserve
r07,cb4c15c,pfe_top,final,-173.6,,-36.0,0,0,,97901,flat timing of both levels; worst hold at FF; clk skew 119.5 ps at SS
r07,2ee630c,pfe_top,final,-300.9,,1.8,0,0,,97901,flat timing; worst setup on scan_in[27]; bank inputs -119 ps; clk skew 128.9 ps at SS
r08,e49baac,pfe_top,final,-86.8,,-4.4,0,0,,97901,flat timing of both levels in a clean build; 722 edges over the reserve; clk skew 122.6 ps at SS
r08,12177aa,pfe_cluster,signoff,-3.9,-0.028,,0,0,39594,61256,whole sign-off: slack and IR fail; IR 1.30% VDD
r09,e1dcaa4,pfe_top,final,-86.8,,-4.4,0,0,,97901,flat timing of both levels; 6052 endpoints short at SS; skew within an edge 108.2 ps at SS; port registers within 10.5 ps (top) and 20.7 ps (partitions)
r10,121becb,pfe_cluster,final,3.5,,7.7,0,0,39594,61256,trial on a branch; the flow's own report; port buffers held through repair
r10,121becb,pfe_top,final,-116.3,,0.5,0,0,,97901,trial on a branch; flat timing; 10 ps top hold margin; 988 edges over the reserve
r12,c2eda26,pfe_cluster,final,9.9,,9.4,0,0,39594,61256,trial on a branch; the flow's own report; SLVT hold buffers
r12,c2eda26,pfe_top,final,-128.7,-231.6,3.4,0,0,,97901,trial on a branch; flat timing func; SLVT hold buffers; 800 edges over the reserve; 48432 hold buffers
r11,faca641,pfe_top,signoff,,,,,,,97901,sign-off layout checks on the layouts of r09: grid macros power lvs pass; IR 5.94% VDD 6.27% VSS without partition power; DRC 39 V4 spacing markers in 792 of 3960 windows; power 95.5 mW top alone
r17,89819e4,pfe_cluster,signoff,26.9,,10.2,0,0,39594,61099,whole sign-off run; OPEN: IR 0.667% VSS at a clock leaf buffer; every other check passed; power 99.5 mW
r18,89819e4,pfe_top,signoff,-73.4,-72.81,-1.4,0,0,,97901,whole sign-off run; setup at SS 3213 endpoints on register paths; output hold 21 endpoints; 8784 ports without buffer; IR 2.69% VDD 2.56% VSS; V4 markers gone
r18,89819e4,pfe_top,final,-85.06,-67.95,2.84,0,0,,97901,flat timing of both levels on the r18 layouts; skew within an edge 123 ps at SS; 13550 hold buffers from the top's timing ECO
r19,3843efd,pfe_cluster,final,-11.53,-0.27,-46.54,0,0,,61106,build A: tree buffers on strap pairs; the flow's own report with the constraints read before the wires
r19,3843efd,pfe_top,final,-200.55,,4.22,0,0,,98653,build A: flat timing; setup repair stopped on the scan enable tree; 12243 hold buffers; 1069 edges over the reserve
r19,d68ae12,pfe_cluster,final,26.06,0,9.51,0,0,,61106,build B: constraints read after the wires; the flow's own report; 42 edges over the reserve
r19,d68ae12,pfe_top,final,-16.80,,9.01,0,0,,98653,build B: flat timing; scan_en and test_mode out of setup repair; one clock gate enable at SS; 10581 hold buffers; 1844 edges over the reserve
r20,241194e,pfe_cluster,signoff,27.63,,9.37,0,0,39594,61099,whole sign-off run: SIGNOFF PASS; IR 0.489% VDD 0.449% VSS; power 99.53 mW
r21,241194e,pfe_top,signoff,-14.83,-3.52,,0,0,,,whole sign-off run not finished: setup at SS 936 endpoints on input ports; hold met; port buffers open under a tool row; DRC pass; audits slower than a session
r22,d68ae12,pfe_top,final,-32.36,,9.51,0,0,,98653,trial on a branch not kept: late and early port budgets in two-corner sessions; 14949 ECO hold buffers; scan inputs worst at SS
r23,2fadd40,pfe_top,final,-5.87,-0.25,9.51,0,0,,98653,flat timing: port delays of two-corner sessions moved back by the derate share; 11034 ECO hold buffers; 661 edges over the reserve
r23,3da8a8f,pfe_cluster,final,28.48,0,9.18,0,0,,61106,the flow's own report: core input hold repaired with 20 ps in hand; 23 edges over the reserve
r23,3da8a8f,pfe_top,final,8.76,0,6.65,0,0,,98653,flat timing: crossbar region at 0.45; 14093 ECO hold buffers; 801 edges over the reserve; the flow's own one-corner report +5.57 ps at SS and +4.47 ps hold at FF
r24,3da8a8f,pfe_cluster,signoff,31.14,0,8.98,0,0,39594,61099,whole sign-off run: SIGNOFF PASS; IR 0.441% VDD 0.424% VSS; power 99.32 mW
r25,3da8a8f,pfe_top,signoff,6.2,0,4.2,0,,,98653,sign-off in parts: slack IR DRC LVS levels pass; port buffers open under a tool row; routing rule check not reported at the record
r26,3da8a8f,pfe_top,signoff,,,,,,,98653,audit probe: 18.1 million path arrivals and 2.7 to 5.3 s a search from an input; early run on the routed top passes sdc constrained exceptions; flat timing slew 59.86 ps at SS and check_setup clean; routing rule check passes
r27,1d38c00,pfe_top,final,6.02,0,-6.77,1491,0,,98108,flat timing with the crossbar region at 0.45 on the mended RTL's netlist: insertion 676.3 ps and skew 159.9 ps at SS; not kept
r27,1e42e38,pfe_top,final,1.76,0,4.73,1604,0,,98108,flat timing with the crossbar region at 0.40: insertion 637.4 ps and skew 118.9 ps at SS; 12858 ECO hold buffers
r27,1d38c00,pfe_top,final,3.12,0,2.94,749,0,,98108,trial not committed: region 0.45 with the tree builder's skew bound of 100 ps; sign-off hold 3.3 ps short at FF; not kept
r27,1d38c00,pfe_cluster,signoff,38.69,0,9.05,23,0,39594,61170,whole sign-off run: SIGNOFF PASS; IR 0.507% VDD 0.409% VSS; power 102.05 mW
r27,1e42e38,pfe_top,signoff,0.9,0,0.5,1604,0,,98108,sign-off in parts: slack IR LVS levels pass; size open; DRC corners and routing not reported
