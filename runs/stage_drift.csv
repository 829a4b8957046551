run,seed,reference,place,cts,groute,route
14,1,signoff,n/a,n/a,n/a,0.016
16,1,signoff,n/a,n/a,n/a,0.049
22,1,signoff,n/a,n/a,n/a,0.028
27a,1,signoff,1.591,1.058,1.154,0.070
27b,2,route,2.061,1.318,1.163,n/a
27c,3,route,2.014,2.886,1.887,n/a
27d,4,route,1.875,1.825,0.961,n/a
27e,5,route,1.591,1.576,1.698,n/a
34a,1,route,1.370,1.473,1.265,n/a
34b,2,route,1.668,1.668,1.528,n/a
34c,3,route,1.241,1.260,1.154,n/a
34d,4,route,1.577,1.612,1.521,n/a
34e,5,route,1.382,1.423,1.084,n/a
36,1,signoff,1.528,1.247,1.229,0.096
38,1,signoff,1.341,1.358,1.237,0.058
44,1,signoff,1.014,1.075,0.993,0.063
46b,2,route,1.247,1.287,1.179,n/a
46c,3,route,1.533,1.258,1.022,n/a
46d,4,route,2.124,1.801,1.141,n/a
46e,5,route,2.847,2.590,1.574,n/a
47,2,signoff,1.299,1.339,1.186,0.080
48,2,signoff,1.405,1.498,1.043,0.054
49,2,signoff,1.204,1.808,1.165,0.068
