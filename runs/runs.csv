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
