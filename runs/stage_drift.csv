run,seed,reference,place,cts,groute,route
14,1,signoff,n/a,n/a,n/a,0.016
16,1,signoff,n/a,n/a,n/a,0.049
22,1,signoff,n/a,n/a,n/a,0.028
25a,1,route,1.861,2.233,1.386,n/a
25b,2,route,2.509,2.428,2.420,n/a
25c,3,route,2.153,3.652,2.864,n/a
25d,4,route,1.754,1.563,1.133,n/a
