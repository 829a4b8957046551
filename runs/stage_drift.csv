run,seed,reference,place,cts,groute,route
14,1,signoff,n/a,n/a,n/a,0.016
16,1,signoff,n/a,n/a,n/a,0.049
22,1,signoff,n/a,n/a,n/a,0.028
27a,1,signoff,1.591,1.058,1.154,0.070
27b,2,route,2.061,1.318,1.163,n/a
27c,3,route,2.014,2.886,1.887,n/a
27d,4,route,1.875,1.825,0.961,n/a
27e,5,route,1.591,1.576,1.698,n/a
