# ECO 1 starts from release 1.1's routed top. These are that release's hand-off files
# (Integration notes, Release 1.1 manifest): file, bytes, SHA-256, and the build file they come from.
fre_top/fre_top.gds  200800096  7e513da50df3ba2e0cb5af09db5694b5c53b5664967a9434ef8dfb856846f1a9  6_final.gds
fre_top/fre_top.v     47876882  ce729370cc7fc19904149140f2849d9083e084f9fd9d5f82ff30b767e7879d38  6_final.v  make final-top (flow/top/final.tcl)
