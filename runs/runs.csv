run,commit,depth,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
r01,cf8f246,16,synthesis,,,,,,70671,,first synthesis at DEPTH 16 (14: 66785; 12: 63291)
r02,48ae33e,12,detailed placement,3.4,0,-7.0,,,67281,20517,ideal clocks; func SS with OCV and uncertainty; shift clean; hold not yet repaired
r03,5b1b9b7,12,signoff (routed GDS),31.3,0,5.7,0,1,78633,11604,first whole sign-off: 23 pass; ir 6.05%/3.76%; clock slew 83 ps at 77 pins; 1 router marker
r04,4dee85e,12,signoff PASS (routed GDS),52.4,0,11.8,0,0,84292,12092,whole sign-off passes; ir 1.54%; clock slew 41 ps; project clock-tree targets open
