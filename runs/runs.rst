.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ---------------------------------------------------------------------------

===================
Implementation runs
===================

1 Runs
======

Every run that decided something is listed in this table, failed ones too.
Timing is placed timing at SS with 5% OCV and the specification's
uncertainty, at the 1.136 ns clock, before the clock tree (ideal clocks).
WNS, TNS and hold are in ps. Overflow is the global router's total. A dash
means the stage did not produce the figure. The record column names the
file in this folder that gives the cause and the fix. From the clock tree on,
timing is taken with the built tree, on global-route parasitics at global
route and on extracted parasitics after detailed route.

===  ========  ===================  ========  ==========  =====  ========  ===  ======  ==========  =========================
Run  Level     Stage reached        WNS       TNS         Hold   Overflow  DRC  Cells   Area (um2)  Record
===  ========  ===================  ========  ==========  =====  ========  ===  ======  ==========  =========================
1    rsq_bank  synthesis            \-        \-          \-     \-        \-   15,953  9,178       first_synthesis.rst
2    rsq_cal   synthesis            \-        \-          \-     \-        \-   42,650  7,568       first_synthesis.rst
3    rsq_top   synthesis            \-        \-          \-     \-        \-   23,782  4,222       first_synthesis.rst
4    rsq_bank  placement            -78.1     -348        +8.9   \-        \-   \-      10,125      bank_stack_congestion.rst
5    rsq_bank  global route         \-        \-          \-     22,934    \-   \-      \-          bank_stack_congestion.rst
6    rsq_bank  global route         \-        \-          \-     22        \-   \-      \-          bank_stack_congestion.rst
7    rsq_bank  placement            -25.6     -45.6       +9.2   \-        \-   18,097  10,047      bank_stack_congestion.rst
8    rsq_cal   placement            -1,921.8  -1,937,407  +9.9   \-        \-   45,489  8,480       cal_timing.rst
9    rsq_cal   placement            -32.1     -31,314     \-     \-        \-   22,873  \-          cal_timing.rst
10   rsq_cal   placement            -3.8      -6.6        +9.9   \-        \-   22,610  \-          cal_timing.rst
11   rsq_bank  placement            -6.8      -16.6       +8.5   \-        \-   18,114  \-          runs.rst, section 2
12   rsq_cal   placement            -3.8      -6.6        +10.2  \-        \-   22,610  \-          runs.rst, section 2
13   rsq_top   placement (stopped)  -5,819    \-          \-     \-        \-   \-      \-          runs.rst, section 2
14   rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          top_spine.rst
15   rsq_top   placement (stopped)  +0.1      0           +13.6  \-        \-   \-      \-          top_spine.rst
16   rsq_top   placement            -64.6     -3,210      +10.1  \-        \-   34,586  102,720     top_spine.rst
17   rsq_top   global route         \-        \-          \-     127,523   \-   \-      \-          top_spine.rst
18   rsq_top   placement            -51.9     -3,122      +10.2  \-        \-   35,015  102,804     top_spine.rst
19   rsq_top   global route         \-        \-          \-     118,796   \-   \-      \-          top_spine.rst
20   rsq_top   CTS (stopped)        -272.2    -21,702     -543   \-        \-   \-      \-          top_spine.rst
21   rsq_top   clock tree           -88.6     -4,545      -35.0  \-        \-   \-      103,782     top_spine.rst
22   rsq_cal   placement            -703.2    -42,468     +10.5  \-        \-   25,436  6,589       cal_reference_time.rst
23   rsq_cal   placement            -171.5    -7,912      +10.7  \-        \-   25,340  6,639       cal_reference_time.rst
24   rsq_cal   placement            -18.1     -286        +10.8  \-        \-   25,324  6,660       cal_reference_time.rst
25   rsq_top   clock tree           -132.9    -10,850     -49.0  \-        \-   \-      103,944     top_spine.rst
26   rsq_top   global route         \-        \-          \-     45,108    \-   \-      \-          top_spine.rst
27   rsq_cal   clock tree           -14.9     -29.7       +14.1  \-        \-   \-      7,084       partitions_first_pass.rst
28   rsq_bank  CTS (stopped)        \-        \-          \-     \-        \-   \-      \-          partitions_first_pass.rst
29   rsq_bank  clock tree           -24.1     -74.7       +10.3  \-        \-   \-      10,724      partitions_first_pass.rst
30   rsq_cal   global route         -6.9      -7.4        +11.7  0         \-   \-      7,087       partitions_first_pass.rst
31   rsq_bank  global route         -65.0     -1,408      +3.6   0         \-   \-      10,761      partitions_first_pass.rst
32   rsq_bank  detailed route, GDS  -96.2     -3,622      +7.9   0         0    \-      10,761      partitions_first_pass.rst
33   rsq_top   placement            -74.1     -3,348      +11.3  \-        \-   36,009  102,922     top_spine.rst
34   rsq_top   global route         \-        \-          \-     137,004   \-   \-      \-          top_spine.rst
35   rsq_top   placement            -5.2      -5.2        +8.5   \-        \-   31,993  102,520     top_spine.rst
36   rsq_top   global route         \-        \-          \-     122,813   \-   \-      \-          top_spine.rst
37   rsq_cal   placement            -3.9      -3.9        +10.1  \-        \-   25,620  \-          partitions_second_pass.rst
38   rsq_bank  placement (failed)   \-        \-          \-     \-        \-   \-      \-          partitions_second_pass.rst
39   rsq_bank  placement            -25.5     -50.5       +9.1   \-        \-   18,638  10,146      partitions_second_pass.rst
40   rsq_cal   clock tree           -31.8     -477        -6.6   \-        \-   \-      \-          partitions_second_pass.rst
41   rsq_bank  clock tree           -33.2     -84.1       +11.4  \-        \-   \-      10,866      partitions_second_pass.rst
42   rsq_cal   clock tree           -11.9     -13.5       +14.1  \-        \-   \-      7,406       partitions_second_pass.rst
43   rsq_bank  clock tree           -35.5     -70.1       +12.8  \-        \-   \-      10,870      partitions_second_pass.rst
44   rsq_bank  placement            -25.9     -28.5       +9.1   \-        \-   18,648  10,146      partitions_second_pass.rst
45   rsq_bank  placement            -1.8      -2.3        +9.6   \-        \-   18,630  10,144      partitions_second_pass.rst
46   rsq_bank  clock tree           -4.5      -12.4       +12.5  \-        \-   \-      \-          partitions_second_pass.rst
47   rsq_cal   clock tree           -47.0     -124.7      +14.7  \-        \-   \-      7,417       partitions_second_pass.rst
48   rsq_top   placement            -1.2      -1.4        +10.7  \-        \-   32,383  102,540     top_spine.rst
49   rsq_bank  global route         \-        \-          \-     \-        \-   \-      \-          partitions_second_pass.rst
50   rsq_bank  global route         -54.7     -2,792      +5.2   0         \-   \-      10,936      partitions_second_pass.rst
51   rsq_bank  route (stopped)      \-        \-          \-     \-        \-   \-      \-          partitions_second_pass.rst
52   rsq_bank  clock tree           -6.6      -13.9       +13.0  \-        \-   \-      10,905      partitions_second_pass.rst
53   rsq_bank  global route         -43.7     -3,105      +5.0   0         \-   \-      10,949      partitions_second_pass.rst
54   rsq_cal   placement            -24.9     -53.3       +10.4  \-        \-   24,629  6,595       partitions_second_pass.rst
55   rsq_cal   clock tree           -9.6      -20.0       +12.8  \-        \-   \-      7,365       partitions_second_pass.rst
56   rsq_top   global route         \-        \-          \-     30,704    \-   \-      \-          top_spine.rst
57   rsq_cal   global route         +0.9      0           +15.0  0         \-   \-      7,370       partitions_second_pass.rst
58   rsq_bank  detailed route       \-        \-          \-     \-        0    \-      10,949      partitions_second_pass.rst
59   rsq_bank  route ECO (stopped)  -20.7     -3,232      +7.8   \-        \-   \-      \-          partitions_second_pass.rst
60   rsq_bank  finish, GDS          -82.1     -6,929      -11.6  \-        0    \-      10,949      partitions_second_pass.rst
61   rsq_cal   route (stopped)      \-        \-          \-     \-        \-   \-      \-          partitions_second_pass.rst
62   rsq_cal   global route         +0.7      0           +15.0  0         \-   \-      7,369       partitions_second_pass.rst
63   rsq_bank  placement            -21.3     -141.0      -2.4   \-        \-   18,663  \-          partitions_second_pass.rst
64   rsq_bank  clock tree           -9.7      -85.3       +5.1   \-        \-   \-      10,896      partitions_second_pass.rst
65   rsq_bank  global route         -25.1     -29.9       +12.6  0         \-   \-      10,918      partitions_second_pass.rst
66   rsq_top   global route         \-        \-          \-     121,661   \-   \-      \-          top_spine.rst
67   rsq_top   global route         \-        \-          \-     128,267   \-   \-      \-          top_spine.rst
68   rsq_top   global route         \-        \-          \-     124,976   \-   \-      \-          top_spine.rst
69   rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          top_spine.rst
70   rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          top_spine.rst
71   rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          top_spine.rst
72   rsq_top   placement            -54.9     -1,295      +13.3  \-        \-   32,383  102,378     top_spine.rst
73   rsq_top   global route         \-        \-          \-     74,209    \-   \-      \-          top_spine.rst
74   rsq_top   global route         \-        \-          \-     79,499    \-   \-      \-          top_spine.rst
75   rsq_top   placement (failed)   \-        \-          \-     \-        \-   \-      \-          top_spine.rst
76   rsq_top   placement            -30.6     -855        +13.1  \-        \-   32,584  102,412     top_spine.rst
77   rsq_top   global route         \-        \-          \-     74,796    \-   \-      \-          top_spine.rst
78   rsq_top   placement            -31.6     -1,272      +14.0  \-        \-   33,911  102,598     top_spine.rst
79   rsq_top   global route         \-        \-          \-     82,969    \-   \-      \-          top_spine.rst
80   rsq_top   placement (failed)   \-        \-          \-     \-        \-   \-      \-          top_spine.rst
81   rsq_top   placement (stopped)  -242.3    \-          \-     \-        \-   \-      \-          top_spine.rst
82   rsq_top   placement            -30.6     -855        +13.1  \-        \-   32,584  102,412     top_spine.rst
83   rsq_top   global route         \-        \-          \-     17,904    \-   \-      \-          top_spine.rst
84   rsq_top   placement            -29.9     -836        +13.1  \-        \-   32,584  102,412     top_spine.rst
85   rsq_top   global route         \-        \-          \-     73,507    \-   \-      \-          top_spine.rst
86   rsq_top   route (unfinished)   \-        \-          \-     \-        \-   \-      \-          top_spine.rst
96   rsq_bank  detailed route       \-        \-          \-     \-        0    \-      10,918      partitions_routed.rst
97   rsq_cal   route (killed)       \-        \-          \-     \-        \-   \-      \-          partitions_routed.rst
98   rsq_bank  route ECO (stopped)  \-        \-          \-     \-        113  \-      \-          partitions_routed.rst
99   rsq_bank  route ECO            -75.1     -186.3      +6.2   \-        223  \-      10,920      partitions_routed.rst
100  rsq_bank  finish, GDS          -44.2     -117.1      met    \-        0    \-      10,918      partitions_routed.rst
101  rsq_cal   detailed route       \-        \-          \-     \-        0    \-      7,369       partitions_routed.rst
102  rsq_cal   finish, GDS          -13.3     -13.3       -1.8   \-        0    \-      7,369       partitions_routed.rst
103  rsq_cal   global route         -40.2     -66.6       +14.3  0         \-   25,409  7,432       partitions_routed.rst
104  rsq_cal   global route         +0.8      0           +14.3  0         \-   25,419  7,431       partitions_routed.rst
105  rsq_bank  placement            -17.0     -111.5      -2.4   \-        \-   18,666  10,153      partitions_third_pass.rst
105  rsq_bank  clock tree           -10.0     -87.0       +5.5   \-        \-   \-      10,895      partitions_third_pass.rst
105  rsq_bank  global route         -8.7      -8.7        -2.4   0         \-   \-      10,938      partitions_third_pass.rst
106  rsq_cal   placement            +3.4      0           +10.7  \-        \-   25,425  6,642       partitions_third_pass.rst
106  rsq_cal   clock tree           -0.1      -0.1        +13.7  \-        \-   \-      7,423       partitions_third_pass.rst
107  rsq_bank  global route         +16.7     0           +15.0  0         \-   \-      10,939      partitions_third_pass.rst
107  rsq_bank  detailed route       \-        \-          \-     \-        0    \-      10,939      partitions_third_pass.rst
107  rsq_bank  finish, GDS          -10.7     -15.7       met    \-        0    \-      10,939      partitions_third_pass.rst
108  rsq_cal   global route         +20.0     0           +15.0  0         \-   \-      7,434       partitions_third_pass.rst
108  rsq_cal   detailed route       \-        \-          \-     \-        0    \-      7,434       partitions_third_pass.rst
108  rsq_cal   finish, GDS          +12.2     0           -10.8  \-        0    \-      7,434       partitions_third_pass.rst
109  rsq_bank  global route         +16.7     0           +15.0  0         \-   \-      10,937      partitions_third_pass.rst
109  rsq_bank  detailed route       \-        \-          \-     \-        0    \-      10,937      partitions_third_pass.rst
109  rsq_bank  finish, GDS          +6.2      0           met    \-        0    \-      10,937      partitions_third_pass.rst
110  rsq_top   legalization         \-        \-          \-     \-        \-   \-      \-          top_spine.rst
111  rsq_top   legalization         \-        \-          \-     \-        \-   \-      \-          top_spine.rst
112  rsq_top   legalization         \-        \-          \-     \-        \-   \-      \-          top_spine.rst
113  rsq_top   global placement     \-        \-          \-     \-        \-   \-      \-          top_spine.rst
114  rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          top_spine.rst
115  rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          top_spine.rst
116  rsq_top   global placement     \-        \-          \-     \-        \-   \-      \-          top_spine.rst
117  rsq_top   placement            -11.3     -65         +13.7  \-        \-   32,440  102,398     top_spine.rst
118  rsq_top   placement            -18.0     -94         +11.6  \-        \-   32,444  102,397     top_spine.rst
119  rsq_top   global route         \-        \-          \-     83,485    \-   \-      \-          top_spine.rst
120  rsq_top   global route         \-        \-          \-     83,551    \-   \-      \-          top_spine.rst
121  rsq_top   global route         \-        \-          \-     13,204    \-   \-      \-          top_spine.rst
122  rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          top_spine.rst
123  rsq_top   placement            -26.7     -299        +13.7  \-        \-   32,440  102,398     top_spine.rst
124  rsq_top   placement            -133.4    -1,787      +11.4  \-        \-   32,764  102,420     top_spine.rst
125  rsq_top   global route         \-        \-          \-     81,058    \-   \-      \-          top_spine.rst
126  rsq_top   placement            -40.8     -509        +11.1  \-        \-   32,551  102,426     top_spine.rst
127  rsq_top   global route         \-        \-          \-     79,520    \-   \-      \-          top_spine.rst
128  rsq_top   placement            -113.5    -1,451      +11.4  \-        \-   32,764  102,420     top_spine.rst
129  rsq_top   global route         \-        \-          \-     11,510    \-   \-      \-          top_spine.rst
130  rsq_top   global route         \-        \-          \-     11,589    \-   \-      \-          top_spine.rst
131  rsq_top   placement            -11.3     -65         +13.7  \-        \-   32,440  102,398     top_spine.rst
132  rsq_top   placement            -26.7     -299        +13.7  \-        \-   32,440  102,398     top_spine.rst
133  rsq_top   global route         \-        \-          \-     11,510    \-   \-      \-          top_spine.rst
134  rsq_top   global route         \-        \-          \-     15,193    \-   \-      \-          top_spine.rst
135  rsq_cal   route ECO (stopped)  \-        \-          \-     \-        846  \-      \-          partitions_third_pass.rst
136  rsq_bank  placement            -17.0     -111.5      -2.4   \-        \-   18,769  \-          partitions_third_pass.rst
136  rsq_bank  clock tree           -11.4     -102.2      +6.6   \-        \-   \-      10,901      partitions_third_pass.rst
136  rsq_bank  global route         -8.5      -8.5        +15.0  0         \-   \-      10,952      partitions_third_pass.rst
137  rsq_cal   placement            -4.9      -5.0        +10.7  \-        \-   25,881  \-          partitions_third_pass.rst
137  rsq_cal   clock tree           +0.1      0           +13.7  \-        \-   \-      7,459       partitions_third_pass.rst
137  rsq_cal   global route         +20.1     0           +15.1  0         \-   \-      7,498       partitions_third_pass.rst
138  rsq_cal   detailed route       \-        \-          \-     \-        0    \-      7,498       partitions_fourth_pass.rst
138  rsq_cal   finish, GDS          +26.9     0           +2.7   \-        0    \-      7,498       partitions_fourth_pass.rst
139  rsq_bank  global route         -8.5      -8.5        -27.1  0         \-   \-      10,954      partitions_fourth_pass.rst
140  rsq_bank  global route         -8.5      -8.5        +15.0  0         \-   \-      10,955      partitions_fourth_pass.rst
141  rsq_bank  placement            -17.0     -111.5      -2.4   \-        \-   18,670  10,153      partitions_fourth_pass.rst
141  rsq_bank  clock tree           -10.1     -89.5       +5.5   \-        \-   \-      10,895      partitions_fourth_pass.rst
141  rsq_bank  global route         +1.7      0           +15.0  0         \-   \-      10,929      partitions_fourth_pass.rst
141  rsq_bank  detailed route       \-        \-          \-     \-        0    \-      10,929      partitions_fourth_pass.rst
141  rsq_bank  finish, GDS          -2.4      -2.4        +5.8   \-        0    \-      10,929      partitions_fourth_pass.rst
142  rsq_bank  placement            -49.6     -2,831      -1.8   \-        \-   18,667  10,153      partitions_fourth_pass.rst
142  rsq_bank  clock tree           -38.1     -2,977      +9.0   \-        \-   \-      10,852      partitions_fourth_pass.rst
143  rsq_cal   global route         +20.1     0           +15.1  0         \-   \-      7,499       partitions_fourth_pass.rst
144  rsq_top   placement            -116.4    -204        +8.6   \-        \-   33,254  103,033     top_spine.rst
145  rsq_top   placement            -55.1     -68         +9.8   \-        \-   33,493  103,058     top_spine.rst
146  rsq_top   placement            -24.1     -24         +10.1  \-        \-   35,201  103,400     top_spine.rst
147  rsq_bank  placement            -28.9     -87.4       +8.8   \-        \-   18,710  10,097      partitions_fourth_pass.rst
147  rsq_bank  clock tree           -4.4      -6.5        +4.9   \-        \-   \-      10,844      partitions_fourth_pass.rst
147  rsq_bank  global route         -14.6     -20.9       +15.2  0         \-   \-      10,872      partitions_fourth_pass.rst
148  rsq_bank  finish, GDS          +6.7      0           +5.8   \-        0    \-      10,929      partitions_fourth_pass.rst
150  rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          top_spine.rst
151  rsq_bank  floorplan            \-        \-          \-     \-        \-   \-      \-          top_spine.rst
152  rsq_bank  floorplan            \-        \-          \-     \-        \-   \-      \-          top_spine.rst
153  rsq_bank  floorplan            \-        \-          \-     \-        \-   \-      \-          top_spine.rst
154  rsq_bank  floorplan            \-        \-          \-     \-        \-   \-      \-          top_spine.rst
155  rsq_bank  floorplan            \-        \-          \-     \-        \-   \-      \-          top_spine.rst
156  rsq_top   placement            -45.6     -199.6      +9.4   \-        \-   33,803  103,100     top_spine.rst
156  rsq_top   global route         \-        \-          \-     6,707     \-   \-      \-          top_spine.rst
157  rsq_top   placement            -132.8    -227.9      +10.0  \-        \-   34,004  103,122     top_spine.rst
157  rsq_top   global route         \-        \-          \-     6,222     \-   \-      \-          top_spine.rst
158  rsq_top   placement            -6.2      -10.6       +10.1  \-        \-   33,200  102,958     top_spine.rst
158  rsq_top   global route         \-        \-          \-     17,316    \-   \-      \-          top_spine.rst
159  rsq_top   placement            -264.1    -5,539      +10.6  \-        \-   33,274  103,044     top_spine.rst
159  rsq_top   global route         \-        \-          \-     5,080     \-   \-      \-          top_spine.rst
160  rsq_bank  placement            -17.0     -111.5      -2.4   \-        \-   18,670  10,153      partitions_rebuilt.rst
160  rsq_bank  clock tree           -10.1     -89.5       +5.5   \-        \-   \-      10,895      partitions_rebuilt.rst
160  rsq_bank  global route         +1.7      0           +15.0  0         \-   \-      10,929      partitions_rebuilt.rst
160  rsq_bank  detailed route       \-        \-          \-     \-        0    \-      10,929      partitions_rebuilt.rst
160  rsq_bank  finish, GDS          +6.7      0           +5.8   \-        0    \-      10,929      partitions_rebuilt.rst
161  rsq_cal   placement            -4.9      -5.0        +10.7  \-        \-   25,881  6,679       partitions_rebuilt.rst
161  rsq_cal   clock tree           +0.1      0           +13.7  \-        \-   \-      7,459       partitions_rebuilt.rst
161  rsq_cal   global route         +20.1     0           +15.1  0         \-   \-      7,499       partitions_rebuilt.rst
161  rsq_cal   detailed route       \-        \-          \-     \-        0    \-      7,499       partitions_rebuilt.rst
161  rsq_cal   finish, GDS          +29.5     0           +2.9   \-        0    \-      7,499       partitions_rebuilt.rst
162  rsq_bank  placement            -28.9     -87.4       +8.8   \-        \-   18,710  10,097      partitions_rebuilt.rst
162  rsq_bank  clock tree           -4.4      -6.5        +4.9   \-        \-   \-      10,844      partitions_rebuilt.rst
162  rsq_bank  global route         -15.1     -15.1       +15.0  0         \-   \-      10,869      partitions_rebuilt.rst
163  rsq_top   placement            -59.5     -10,655     +8.4   \-        \-   36,173  103,600     top_spine.rst
163  rsq_top   global route         \-        \-          \-     72,740    \-   \-      \-          top_spine.rst
164  rsq_top   placement            +4.0      0           +9.4   \-        \-   35,108  103,383     top_spine.rst
164  rsq_top   global route         \-        \-          \-     55,261    \-   \-      \-          top_spine.rst
165  rsq_bank  placement            -27.7     -71.2       +0.2   \-        \-   18,710  10,042      partitions_rebuilt.rst
165  rsq_bank  clock tree           -13.9     -18.1       +11.7  \-        \-   \-      10,770      partitions_rebuilt.rst
165  rsq_bank  global route         -59.8     -1,825      +14.8  0         \-   \-      10,914      partitions_rebuilt.rst
166  rsq_top   placement            +1.8      0           +10.1  \-        \-   35,860  103,412     top_spine.rst
166  rsq_top   global route         \-        \-          \-     51,073    \-   \-      \-          top_spine.rst
167  rsq_top   placement            -15.7     -57.1       +10.4  \-        \-   35,651  103,504     top_spine.rst
167  rsq_top   global route         \-        \-          \-     36,969    \-   \-      \-          top_spine.rst
168  rsq_bank  detailed route       \-        \-          \-     \-        0    \-      10,869      partitions_rebuilt.rst
168  rsq_bank  finish, GDS          -12.6     -12.6       +2.5   \-        0    \-      10,869      partitions_rebuilt.rst
169  rsq_top   placement            -14.9     -23.4       +8.6   \-        \-   34,759  103,365     top_spine.rst
169  rsq_top   global route         \-        \-          \-     41,154    \-   \-      \-          top_spine.rst
170  rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          top_spine.rst
171  rsq_top   placement            -40.7     -67.4       +8.1   \-        \-   32,831  103,022     top_spine.rst
171  rsq_top   global route         \-        \-          \-     5,399     \-   \-      \-          top_spine.rst
172  rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          top_spine.rst
173  rsq_top   placement            -7.7      -7.7        +9.7   \-        \-   34,873  104,197     top_spine.rst
173  rsq_top   global route         \-        \-          \-     33,084    \-   \-      \-          top_spine.rst
173  rsq_top   clock tree           -17.1     -60.9       +2.0   \-        \-   \-      105,504     top_spine.rst
174  rsq_top   global route         \-        \-          \-     22,794    \-   \-      \-          top_spine.rst
175  rsq_top   placement            -9.3      -13.2       +9.5   \-        \-   34,873  104,197     top_spine.rst
175  rsq_top   global route         \-        \-          \-     27,858    \-   \-      \-          top_spine.rst
176  rsq_top   placement            -8.4      -8.4        +10.1  \-        \-   34,873  104,197     top_spine.rst
176  rsq_top   global route         \-        \-          \-     32,837    \-   \-      \-          top_spine.rst
177  rsq_top   placement            -65.8     -678.9      +9.9   \-        \-   34,910  104,202     top_spine.rst
177  rsq_top   global route         \-        \-          \-     172       \-   \-      \-          top_spine.rst
178  rsq_top   placement            -487.5    -46,750     +9.9   \-        \-   34,900  104,200     top_spine.rst
178  rsq_top   global route         \-        \-          \-     34        \-   \-      \-          top_spine.rst
179  rsq_top   placement            -68.5     -136.5      +9.9   \-        \-   34,864  104,195     top_spine.rst
179  rsq_top   global route         \-        \-          \-     200       \-   \-      \-          top_spine.rst
180  rsq_top   placement            -329.1    -15,582     +9.9   \-        \-   34,867  104,196     top_spine.rst
180  rsq_top   global route         \-        \-          \-     51        \-   \-      \-          top_spine.rst
181  rsq_top   placement            -67.8     -135.4      +9.9   \-        \-   34,865  104,196     top_spine.rst
182  rsq_top   clock tree           -38.4     -117.6      +8.2   \-        \-   \-      105,504     top_spine.rst
182  rsq_top   global route, stop   \-        \-          \-     \-        \-   \-      \-          top_spine.rst
183  rsq_top   placement            +7.7      0           +9.6   \-        \-   34,588  104,133     top_spine.rst
184  rsq_top   placement, stopped   \-        \-          \-     \-        \-   \-      \-          top_spine.rst
185  rsq_top   placement            +8.1      0           +9.6   \-        \-   34,582  104,132     top_spine.rst
185  rsq_top   clock tree           -7.7      -39.5       -61.3  \-        \-   \-      105,408     top_spine.rst
185  rsq_top   global route, stop   \-        \-          \-     \-        \-   \-      \-          top_spine.rst
186  rsq_top   placement            +8.1      0           +9.6   \-        \-   34,582  104,132     top_spine.rst
187  rsq_top   clock tree           -15.1     -41.3       +12.1  \-        \-   \-      105,412     top_spine.rst
187  rsq_top   global route, stop   \-        \-          \-     \-        \-   \-      \-          top_spine.rst
188  rsq_top   global route         -450.5    -73,500     -121   655       \-   \-      \-          top_spine.rst
189  rsq_top   pin access, stop     \-        \-          \-     \-        \-   \-      \-          top_spine.rst
190  rsq_bank  finish, GDS          +6.7      0           +5.8   \-        0    \-      10,929      partitions_rebuilt.rst
191  rsq_cal   finish, GDS          +27.5     0           +3.3   \-        0    \-      7,500       partitions_rebuilt.rst
193  rsq_bank  placement            -15.8     \-          \-     \-        \-   \-      \-          partitions_rebuilt.rst
193  rsq_bank  clock tree           -0.8      \-          \-     \-        \-   \-      \-          partitions_rebuilt.rst
193  rsq_bank  global route         -33.7     -71.2       +15.0  0         \-   \-      10,910      partitions_rebuilt.rst
193  rsq_bank  finish, GDS          -24.8     -26.4       +3.2   \-        0    \-      10,910      partitions_rebuilt.rst
194  rsq_cal   global route         +20.3     0           +15.0  \-        \-   \-      \-          partitions_rebuilt.rst
194  rsq_cal   finish, GDS          +23.7     0           +6.1   \-        0    \-      \-          partitions_rebuilt.rst
195  rsq_bank  global route         +1.7      0           +15.0  0         \-   \-      10,905      partitions_rebuilt.rst
195  rsq_bank  finish               +12.0     0           -0.9   \-        0    \-      \-          partitions_rebuilt.rst
196  rsq_bank  finish, GDS          +8.1      0           +5.1   \-        0    \-      \-          partitions_rebuilt.rst
197  rsq_cal   finish, GDS          +23.7     0           +8.0   \-        0    \-      \-          partitions_rebuilt.rst
198  rsq_top   placement            +5.6      0           +10.8  \-        \-   35,398  104,194     top_spine.rst
198  rsq_top   clock tree           -11.1     -31.0       +12.1  \-        \-   \-      105,467     top_spine.rst
198  rsq_top   global route         -410.7    -37,165     -103   833       \-   \-      \-          top_spine.rst
198  rsq_top   detailed, stopped    \-        \-          \-     \-        \-   \-      \-          top_spine.rst
199  rsq_top   placement            +5.6      0           +10.8  \-        \-   34,514  104,153     top_spine.rst
199  rsq_top   clock tree           -13.4     -30.9       +12.5  \-        \-   \-      105,436     top_spine.rst
199  rsq_top   global route         -457.0    -51,809     -87    926       \-   \-      \-          top_spine.rst
199  rsq_top   detailed route       \-        \-          \-     \-        0    \-      105,436     top_spine.rst
199  rsq_top   finish, GDS          -460.1    -143,136    -140   \-        0    \-      105,436     top_spine.rst
200  rsq_top   placement            -279.9    -35,714     +10.0  \-        \-   44,898  106,878     top_spine.rst
200  rsq_top   clock tree           -330.3    -65,119     +12.7  \-        \-   \-      108,159     top_spine.rst
200  rsq_top   global route, stop   \-        \-          \-     7,340     \-   \-      \-          top_spine.rst
201  rsq_top   placement            -1.6      \-          +11.3  \-        \-   \-      \-          top_spine.rst
201  rsq_top   global route, stop   \-        \-          \-     \-        \-   \-      \-          top_spine.rst
202  rsq_top   placement            +5.6      0           +10.8  \-        \-   35,398  104,194     top_spine.rst
202  rsq_top   clock tree           -11.1     -31.0       +12.1  \-        \-   \-      105,467     top_spine.rst
202  rsq_top   global route         -359.6    -33,402     -104   822       \-   \-      \-          top_spine.rst
203  rsq_top   placement            +6.6      0           +10.8  \-        \-   35,206  104,168     top_spine.rst
203  rsq_top   clock tree           -13.1     -34.2       +7.7   \-        \-   \-      105,439     top_spine.rst
203  rsq_top   global route         -400.2    -35,124     -94    842       \-   \-      \-          top_spine.rst
204  rsq_top   global route, stop   -348.4    -40,461     -59    534       \-   \-      \-          top_spine.rst
205  rsq_top   global route, stop   -400.2    -35,124     -94    842       \-   \-      \-          top_spine.rst
206  rsq_top   global route         -405.8    -39,571     -59    534       \-   \-      106,087     top_spine.rst
207  rsq_top   placement            +21.2     0           +10.1  \-        \-   35,177  104,166     top_spine.rst
207  rsq_top   clock tree           +2.3      0           +11.1  \-        \-   \-      105,485     top_spine.rst
207  rsq_top   global route         -487.0    -87,847     -83    664       \-   \-      106,129     top_spine.rst
207  rsq_top   detailed, stopped    \-        \-          \-     \-        219  \-      \-          top_spine.rst
208  rsq_top   global route         -325.9    -19,217     -94    1,403     \-   \-      \-          top_spine.rst
209  rsq_top   global route         -325.3    -18,062     -72    \-        \-   \-      \-          top_spine.rst
210  rsq_bank  finish, GDS          +8.1      0           +5.1   \-        0    \-      \-          partitions_rebuilt.rst
211  rsq_cal   finish, GDS          +19.5     0           +7.5   \-        0    \-      \-          partitions_rebuilt.rst
212  rsq_top   placement            +8.3      0           +9.9   \-        \-   38,363  104,930     top_spine.rst
212  rsq_top   clock tree           -11.4     -57.2       +13.4  \-        \-   \-      106,504     top_spine.rst
212  rsq_top   global route, stop   -475.0    -167,906    -61    1,019     \-   \-      \-          top_spine.rst
213  rsq_bank  finish, GDS          +10.2     0           +6.2   \-        0    \-      \-          calendar_time_limits.rst
214  rsq_cal   placement            -2.6      -2.6        +9.8   \-        \-   26,467  6,797       calendar_time_limits.rst
214  rsq_cal   global route         +20.1     0           +15.0  0         \-   \-      \-          calendar_time_limits.rst
214  rsq_cal   finish, GDS          +24.5     0           +2.2   \-        0    \-      \-          calendar_time_limits.rst
215  rsq_top   placement (stopped)  \-        \-          \-     \-        \-   \-      \-          calendar_time_limits.rst
216  rsq_top   placement            -160.1    -2,493      +9.7   \-        \-   41,566  105,761     calendar_time_limits.rst
217  rsq_top   placement            +5.3      0           +9.7   \-        \-   39,870  105,398     calendar_time_limits.rst
217  rsq_top   clock tree           -6.2      -11.0       +3.0   \-        \-   \-      107,070     calendar_time_limits.rst
217  rsq_top   global route         -548.8    -53,804     -83    951       \-   \-      \-          calendar_time_limits.rst
217  rsq_top   repair rounds, stop  -349.4    -45,141     -249   2,962     \-   \-      \-          calendar_time_limits.rst
===  ========  ===================  ========  ==========  =====  ========  ===  ======  ==========  =========================

Runs 66 to 68, 73, 74, 77, 79, 85, 119, 120, 125 and 127 are global routes
with two rounds of rip-up and reroute, so their overflow compares only with
each other.

Clock tree runs are timed with the tree propagated. The top's overflow is
summed over the gcells that its congestion report lists. The report lists
20,000 at most, so in runs 17, 19 and 34 the sum is a lower bound. It lists
at most 10,000 gcells in one direction, and runs 56, 66 to 79, 85, 119,
120, 125 and 127 reach that count in the horizontal direction, so their
sums are lower bounds as well. Run 15 gives its timing before legalization. Run 81 gives the last
figure of its setup repair.

Cells at synthesis count every mapped cell, buffers included, and the area
includes the macros. Cells at placement count every placed instance but
taps, fill and macros. The bank and calendar areas at placement are the
design area that the placement report gives, macros included.

2 Runs of the flow as committed
===============================

Runs 11 and 12 are the partitions placed by the committed flow from a clean
build. Run 11 is the bank placed by the continuous-integration target
(``make ci``, four threads) on commit b97c2f8. Run 12 is the re-pipelined
calendar placed with six threads from the same tree, and repeats run 10
exactly. Both partitions are within 5% of the period. Their worst paths run
from the last flop of a scan chain to its ``scan_out`` port.

Run 13 was a first placement of the top with the partitions as blocks,
made with the views of the first calendar netlist (run 8). Its timing
repair started at a worst slack of -5,819 ps on 10,947 endpoints, the
worst at the calendar's ``scan_en`` pin, and made no progress in half an
hour, so it was stopped. Those views were of a partition that missed its
own timing by 1.92 ns, so the run decided nothing about the top itself. The
top is to be placed again with views of the re-pipelined calendar, and the
spine global route (DR-10) follows from that placement.

Runs 14 to 21, 25, 26 and 33 to 36 are the top with the partitions' views
from their clock tree stage. Runs 16 and 18 place it with spines of 82 and
120 um, runs 17 and 19 route them globally with two rounds of rip-up and
reroute, and run 26 routes run 18 with ten. Runs 20 and 21 build its clock
tree on run 16, before and after the ``clk_axi`` delay chain, and run 25
builds it on run 18. Runs 33 and 34 repeat runs 18 and 19 with the hub
region twice as wide, and runs 35 and 36 without it. Their record is
top_spine.rst.

Runs 66 to 86 keep the top's cells away from the partitions' spine pins.
Runs 66 to 68 route run 48's placement with two rounds, on the router's
grid and with that grid aligned to the partitions' north edge plus halo and
to the edge itself. Runs 69 to 79 are trials of the placement blockages and
of a guide region for the output stage, made outside the flow from the
floorplan of run 48 (runs 78 and 79 from a floorplan of the current top
netlist). Runs 80 to 83 are the flow as it stands, placed and routed with
ten rounds by ``make grt-rsq_top`` with three threads, with the partitions'
views and the top netlist kept with ``make -o``. Runs 80 and 81 started from
a new floorplan of the current top netlist. Run 80 stopped in the
legalization before repair. In run 81, with the legalizer's reach widened,
global placement doubled its wire length in its last 30 iterations (from
1.43 to 3.09 million um), before the keep-outs were added. Runs 82
and 83 therefore start from the floorplan of run 48, also kept with
``make -o``, and compare directly with runs 48 and 56. Run 84 repeats run 82
with the rows inside the keep-outs cut out, which the tap rule of the early
sign-off needs, with the same settings outside ``make``, and runs 85 and 86
route it with two and ten rounds. Their record is top_spine.rst, section 3.

Runs 87 to 95 are not used. Runs 96 to 104 are the partitions' detailed
routes, route ECO and finish, and the calendar with its summary word. Runs
100 and 102 give sign-off's own timing on extracted parasitics (output
setup at -13.3 ps is run 102's worst), and the area of runs 103 and 104 is
after global route. Their record is partitions_routed.rst.

Runs 110 to 134 settle the density above the keep-outs and the placement of
the current top netlist, all with one thread and the partitions' views of
runs 82 to 86. Runs 110 to 112 place the netlist of run 48 globally and
legalize it out of the keep-outs, without repair, to compare soft
blockages and target densities. Run 113 repeats the global placement of
run 81, runs 114 and 115 are global placements with soft blockages over
every keep-out that were stopped once they had diverged, and run 116
places run 81's floorplan with the north pins of run 48. Runs 117, 118,
123 and 126 are the place stage from the floorplan of run 48 with soft
blockages in global placement, runs 123 and 126 with padding off the rows.
Run 123 has the settings that the flow now holds. Runs 122, 124 and 128 are
the current top netlist from a floorplan of its own, made by ``make`` with
the north pins placed by the floorplan stage. Run 122 stopped at the end of
its place stage, because its script was changed while it ran. Runs 119 to
121, 125, 127, 129 and 130 route those placements with the flow's route
script and two or ten rounds, and run 134 routes run 124 with ten. Runs
131 and 132 repeat runs 117 and 123 by ``make``, and run 133 routes run 132
by ``make grt-rsq_top``. The other runs were made directly with the
environment that ``make`` gives. Their record is top_spine.rst, sections 6
and 7.

Runs 144 to 146 place the top with one thread on the views of the routed
partitions (runs 108 and 109), with the partitions' clock pins set for
setup where the balanced tree will clock them. Run 145 places the netlist
before the hub searched the heads a cycle later, and runs 144 and 146 the
current one, run 146 with a slew limit of 320 ps on every pin. Their
record is top_spine.rst, section 8.

Runs 105 to 109 and 135 take both partitions of the current RTL to GDS and
a whole sign-off run, and runs 136 and 137 repeat them to global route with
the scan input buffers and the fanout limit. The finish rows of runs 107 to 109 give sign-off's own
timing on extracted parasitics, and run 135's marker count is the detailed
router's at 60% of its first iteration, when it was stopped. Their record
is partitions_third_pass.rst.

Runs 138 to 143, 147 and 148 take both partitions through a fourth pass
to GDS and sign-off. Run 138 routes the calendar's global route of run 137.
Runs 139 and 140 repeat the bank's global route of run 136 with the slew
repair in each round, run 141 places the bank again without the fanout
limit and takes it to GDS, and run 148 is run 141's finish stage with the
threshold swaps. Run 142 placed the bank with its output registers under
their ports and was stopped after the clock tree. Run 143 repeats the
calendar's global route of run 137 with the stage of commit ``cc65e74``.
Run 147 is the bank with its spine pins spread over 100 um. The finish
rows give sign-off's own timing. Their record is
partitions_fourth_pass.rst.

Runs 150 to 159 measure the banks' spine pins spread over a longer stretch
at the top, with the partitions' views of runs 109 and 108, the current top
netlist on its own floorplan and one thread. Runs 151 to 155 are the bank's
floorplan stage with the stretch of 72 um, 100 um and the full width less
the margins, by the pin placer's own region (152 and 153) and by moving the
packed pins in order (154 and 155), each written as a LEF abstract. Runs
156 to 159 are the top placed and routed with ten rounds by ``make
grt-rsq_top`` with those LEFs and the views and netlists kept with ``make
-o``: run 158 with the view of run 109, runs 156 and 157 with the LEFs of
runs 154 and 155, and run 159 with that of run 152. Run 150, the first
attempt at run 158, stopped because its script was changed while it ran.
Placed slack of these runs is not judged, since they placed without the
latency on the partitions' clock pins that the place stage now sets. Their
record is top_spine.rst, section 9.

Runs 160 to 169 were made in an empty build folder on a new machine. Runs
160 and 161 rebuild both partitions with the committed flow. The bank
repeats runs 141 and 148 at every stage, and both partitions pass a whole
sign-off again. Run 162 is the bank with its spine pins spread over 100 um
(run 147's flow), and run 165 the same with 75% of the cycle for the read
return outside the bank, stopped in its detailed route. Run 168 routes run
162. Runs 163, 164, 166 and 167 place the top on the views of the
partitions' clock tree stage and route it with ten rounds, with a spine of
140 um in runs 163, 164 and 167, and run 169 places and routes the top on
the rebuilt partitions' own views. Their records are partitions_rebuilt.rst
and top_spine.rst, section 10.

Runs 170 to 181 place the top on the rebuilt partitions' views and route
it with ten rounds, each changing one step of the place stage against run
169: routability-driven placement (170 and 172, both stopped when the
placer diverged), no slew limit on the partitions' pins (171), a target
density of 0.35 with the delay cells barred from repair and the read
return's select copies (173, whose clock tree row is the first top tree
on the current flow), six sites of padding (175), the edge cells dealt
round 24 rows (176), and the repair buffer trees at the spine's edge
lifted over the lower 60 um and 90 um of the spine (177 and 178), and
only the trees that reach a partition's pin lifted (179 and 180, and 181
without the trees of more than eight loads). Run 174
routes run 169's placement with lighter adjustments on M4 to M7. Their
record is top_spine.rst, section 11.

Runs 182 to 187 take the lift into the place stage and build the top's
clock tree on it: run 182 on run 181's placement, runs 183 to 186 placing
the current netlist with trees set aside by their slack before the lift
(183, and 184, stopped) or put back by their slack after it (185 and 186),
and run 187 on run 185's placement with the ``clk_axi`` chain made of
buffers. Runs 182, 185 and 187 stopped in their global routes, whose
rounds ran long (fifty rounds, and the clock nets' spacing rule taken off
one net at a time). Run 188 routes run 187 globally, with timing before
repair; it was stopped in its repair. Run 182's global route of fifty rounds was stopped after seven,
and run 183's clock tree once run 185 placed the same. Their record is
top_spine.rst, section 12.

Run 189 routes run 187's clock tree globally with ten rounds and stopped in
the detailed router's pin access, on an M5 pin of a mirrored bank
(DRT-0073); its global route figures were lost with the machine. Its record
is top_spine.rst, section 13. Runs 190 and 191 rebuild both partitions on a
new machine, with the figures of their sign-off runs in the table.

Runs 193 to 197 rebuild both partitions with the M5 tracks at 9 nm, on
another new machine: run 193 is the bank from synthesis, run 195 the bank
from the global route stage on with the resistance-aware layer assignment,
run 196 that route finished with the hold swaps, run 194 the calendar from
synthesis and run 197 its route finished with the hold swaps. The finish
rows of runs 194, 196 and 197 give the figures of their sign-off runs, and
those of runs 193 and 195 the flow's own. Their record is
partitions_rebuilt.rst, section 8.

Runs 198 to 200 take the top to global route and beyond on the rebuilt
partitions' views: run 199 with the committed flow of commit ``4960eca``,
run 198 with the top's fanout limit at 16, and run 200 with that limit and
the place and clock tree stages' signal wire estimate at 1.6 times the
platform's resistance and capacitance per micron. Run 198 was stopped in
its detailed route to leave run 199 the memory, run 199 was routed in
detail with no violation and finished with its GDS, and run 200 stopped on
its overflow. The finish row of run 199 gives the flow's own figures. In runs 198 and 200 the partitions' views come from runs 195 and
196, which differ only in three write-data registers' flavour. Their
record is top_spine.rst, section 14.

Run 201 is the placement probe at a density of 0.25, stopped in its fifth
global route round. Runs 202 to 207 take the top from its floorplan on the
views of runs 196 and 197: run 202 with the committed flow of commit
``212c1d0``, run 203 with the top's scan chains along a Hilbert curve and
the critical nets first in the global route's rounds, run 204 with the
clock nets on M4 as well (stopped after its first report, because its
script was edited under it), run 205 stopped where the new repair stage
read its parasitics back, run 206 with the scan order, the clock layers and
the batch repair at global route (whose row gives the figures after the
repair), and run 207 with those and the grid fix of commit ``78155ff``. Run 208
routes run 206's repaired database again in full, and run 209 repairs and
routes run 207's clock tree in full twice (its row gives the last round).
Their record is top_spine.rst, section 15.

Runs 210 and 211 rebuild both partitions from an empty build folder with
``make signoff`` (their rows give their sign-off figures); their record is
partitions_rebuilt.rst, section 9. Run 212 takes the top from synthesis
with the hub's receive head stage, on their views, and stopped on its
global route's overflow; its record is top_spine.rst, section 16.

Runs 213 and 214 lay out the bank and the calendar on the repaired RTL of
the calendar's time limits, and probe 215 and run 216 place the top on it.
Run 217 takes the top from synthesis with the judged stamps registered,
through two repair rounds at global route that stopped on their overflow,
and then routes its first global route in detail. Their record is
calendar_time_limits.rst, sections 2 to 5.
