Runs
====

One row for each run that decided something. Timing is core_clk at SS, 0.63 V, 100 C with 5% OCV and setup
uncertainty, with ideal clocks before the tree and extracted parasitics after routing. Hold is at SS (R1 also has
+6.3 ps at FF). Overflow counts tracks over the global router's adjusted capacity after its repairs, and DRC
counts the detailed router's violations after the route closure stage. R7's global route keeps back less of M4
to M7 than the runs before it (record "Hold buffers and routability: R7"). R8 carries the function repairs on
R7's flow (record "Function repairs: R8"), and R9 the core reset crossings' repair with a setup ECO after routing
(record "Core reset crossings: R9").

=====  ===================  ==================  ============  =========  =========  ========  =====  ================
Run    Record               Stage reached       WNS (ps)      TNS (ns)   Hold (ps)  Overflow  DRC    Cells / area
=====  ===================  ==================  ============  =========  =========  ========  =====  ================
S1     01-trial-synthesis   synthesis           estimate      n/a        n/a        n/a       n/a    142,096 / 24,382
S2     01-trial-synthesis   synthesis           estimate      n/a        n/a        n/a       n/a    110,170 / 19,652
S3     01-trial-synthesis   synthesis, 8 to 24  -52 to -82    n/a        n/a        n/a       n/a    107,827 to 115,473
P1     02-first-placement   detailed placement  -522.3        -3706.6    -7.8       n/a       n/a    about 111,000
P2     03-second-placement  detailed placement  -77.1         -1.38      -10.7      n/a       n/a    about 111,000
P3     03-second-placement  detailed placement  -114.4        -3.58      -11.1      n/a       n/a    about 111,000
P4     03-second-placement  detailed placement  -43.6         -2.95      -10.3      n/a       n/a    110,999
P5     04-placement-met     detailed placement  -11.2         -0.014     -11.0      n/a       n/a    109,473
F1     05-function-checks   RTL checks          n/a           n/a        n/a        n/a       n/a    n/a
R1     06-first-route,      GDS, sign-off run   +10.2         0          +20.1      274       0      130,723 cells /
       07-whole-signoff                                                             tracks           19,117
R2     08-second-route,     GDS, sign-off run   +0.1          0          +24.0      262       0      131,499 cells /
       09-second-whole-run                                                          tracks           19,154
A1     10-timing-audit      timing audit alone  n/a           n/a        n/a        n/a       n/a    R2's layout
R3     11-third-route,      GDS, sign-off run   +19.3         0          +18.4      464       0      136,990 cells /
       12-third-whole-run                                                           tracks           19,954
R4     13-fourth-layout-    route closure,      -37.8 ideal   n/a        n/a        553       58     113,957
       attempt              stopped                                                 tracks           synthesized
R5     14-fifth-route,      GDS, sign-off run,  +28.6         0          +23.0      536       0      136,544 cells /
       15-fifth-whole-run,  release run                                             tracks           19,995
       16-release-run
R6     17-release-r6        GDS, sign-off and   +9.9          0          +22.9      608       0      136,353 cells /
                            release PASS                                            tracks           19,976
R7     18-release-r7        GDS, sign-off run   +14.6         0          +24.8      2         0      130,629 cells /
                            (audit timed out)                                       tracks           19,501
R8     19-function-         GDS, sign-off run   +1.2          0          +24.6      26        0      132,859 cells /
       repairs-r8           PASS                                                    tracks           20,061
R9     20-core-reset-       GDS, sign-off and   +5.3          0          +22.4      32        0      132,055 cells /
       crossings-r9         release PASS                                            tracks           20,096
=====  ===================  ==================  ============  =========  =========  ========  =====  ================

Synthesis areas are in um2 and include the 14 SRAM macros. S3's figures are the synthesis estimates for
``OUTSTANDING`` 8, 16 and 24.
