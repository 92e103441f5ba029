Runs
====

Each row is a run that decided something.
Slack is setup at ss_100C_1v60 (worst over both modes from signoff-10 on) with scan flops, 5% OCV and 0.3 ns uncertainty, and hold at the fast corner once the tree exists.
The grade's runs are at 8.0 ns; those that stopped at GDS give the router's own extraction, which reads a little less wire delay than the sign-off's.
Runs grade-1 to grade-4, spare-1, metal-a1 to metal-a4, spare-ko and regions-1 to regions-12 ran from working copies of the commit named, with the changes that the run record lists, which later commits hold or leave out.
The rows of regions-1 to regions-12 give the base's layout, and the run record gives the final revision's and the grade's where they were built.
The rows of spare-1 and spare-ko give the base's layout, and those of metal-a1 to metal-a4 the partial sign-off runs of metal revision 1's failed gate placements.
The trials slew-1 to slew-8 and the metal ECO attempts of release 1.4.1 ran from working copies of commit 8a66b18 and have no rows; ``runs/release-1.4.1.rst`` gives what each showed.
The trial layouts of release 1.4.2 ran from the working copy with the layout inputs of commit 34f537c, gave the same layouts as the runs at that commit, and have no rows.
Overflow is in global-route tracks, and area is standard-cell area without fill.

.. table:: Runs

   =============  =======  ==================  ========  =====  =========  ========  ==========  ==========  =============================
   Run            Commit   Stage reached       WNS (ns)  TNS    Hold (ns)  Overflow  DRC         Area (mm2)  Record
   =============  =======  ==================  ========  =====  =========  ========  ==========  ==========  =============================
   trial-1        90b09de  trial global route  +0.004    0      not timed  3,274     not routed  0.377       ``runs/trial-netlist.rst``
   signoff-1      08edf08  sign-off, FAIL      +0.589    0      +0.060     236       0           0.388       ``runs/signoff-first.rst``
   signoff-3      336cdfa  sign-off, FAIL      +1.431    0      +0.108     2,735     0           0.343       ``runs/signoff-first.rst``
   signoff-4      698d090  sign-off, FAIL      +1.174    0      +0.100     5,037     0           0.313       ``runs/signoff-fourth.rst``
   signoff-5      698d090  sign-off, FAIL      -0.152    0.439  +0.092     4,245     0           0.319       ``runs/slew-attempts.rst``
   signoff-6      12637a6  sign-off, OPEN      +1.174    0      +0.100     5,037     0           0.313       ``runs/signoff-sixth.rst``
   signoff-7      1d78f43  sign-off, FAIL      +1.174    0      +0.100     5,037     0           0.313       ``runs/signoff-sixth.rst``
   signoff-8      18c8b55  sign-off, FAIL      +0.538    0      +0.097     5,444     0           0.316       ``runs/signoff-eighth.rst``
   signoff-9      a58d38a  sign-off, PASS      +0.900    0      +0.098     2,872     0           0.316       ``runs/signoff-eighth.rst``
   outl-a         26d186e  trial global route  +0.270    0      not timed  1,956     not routed  0.337       ``runs/outline-attempts.rst``
   outl-b         26d186e  trial global route  -0.017    0.033  not timed  4,428     not routed  0.342       ``runs/outline-attempts.rst``
   overfl-1       26d186e  global route        not read  0      not read   19        not routed  not read    ``runs/overflow.rst``
   overfl-4       8ab6400  GDS, ECO            +0.910    0      +0.093     0         0           0.323       ``runs/overflow.rst``
   signoff-10     9ac187d  sign-off, OPEN      +0.892    0      +0.092     0         0           0.323       ``runs/signoff-tenth.rst``
   final-1        322a557  sign-off, FAIL      +1.111    0      +0.061     48        0           0.342       ``runs/final-first.rst``
   final-2        6dcb990  sign-off, OPEN      +1.111    0      +0.061     48        0           0.342       ``runs/final-first.rst``
   release-base   322a557  release, FAIL       +0.892    0      +0.092     0         0           0.323       ``runs/release.rst``
   release-final  7ffec65  release, FAIL       +1.111    0      +0.061     48        0           0.342       ``runs/release.rst``
   ctree-1        f8644d2  GDS, ECO            +1.065    0      +0.062     1         0           not read    ``runs/clock-tree.rst``
   ctree-2        c417463  sign-off, partial   +1.675    0      +0.102     1         0           not read    ``runs/clock-tree.rst``
   signoff-11     bf04cbf  sign-off, OPEN      +1.788    0      +0.097     1         0           0.334       ``runs/clock-tree.rst``
   final-3        bf04cbf  sign-off, OPEN      +1.535    0      +0.089     89        0           0.356       ``runs/clock-tree.rst``
   rel11-base     bf04cbf  release, FAIL       +1.788    0      +0.097     1         0           0.334       ``runs/release.rst``
   rel11-final    bf04cbf  release, FAIL       +1.535    0      +0.089     89        0           0.356       ``runs/release.rst``
   signoff-12     c239ce6  sign-off, OPEN      +1.788    0      +0.097     1         0           0.334       ``runs/release.rst``
   final-4        c239ce6  sign-off, OPEN      +1.535    0      +0.089     89        0           0.356       ``runs/release.rst``
   final-4-at-8   3c126e9  placed, at 8.0 ns   -1.006    46.67  not timed  not run   not routed  not read    ``runs/speed-grade.rst``
   grade-0        3c126e9  sign-off, partial   +0.670    0      +0.091     150       0           not read    ``runs/speed-grade.rst``
   grade-1        3c126e9  GDS, ECO            +0.446    0      +0.081     101       0           not read    ``runs/speed-grade.rst``
   grade-2        3c126e9  GDS, ECO            +0.686    0      +0.108     140       0           not read    ``runs/speed-grade.rst``
   grade-3        3c126e9  GDS, ECO            +0.333    0      +0.061     130       0           not read    ``runs/speed-grade.rst``
   grade-4        3c126e9  GDS, ECO            +0.648    0      +0.105     53        0           not read    ``runs/speed-grade.rst``
   signoff-13     f3344d5  sign-off, OPEN      +1.788    0      +0.097     1         0           0.334       ``runs/speed-grade.rst``
   final-5        f3344d5  sign-off, OPEN      +1.535    0      +0.089     89        0           0.356       ``runs/speed-grade.rst``
   grade-5        f3344d5  sign-off, OPEN      +0.599    0      +0.065     53        0           0.357       ``runs/speed-grade.rst``
   rel12-grade    f3344d5  release, FAIL       +0.599    0      +0.065     53        0           0.357       ``runs/release.rst``
   signoff-14     02234c8  sign-off, OPEN      +1.788    0      +0.097     1         0           0.334       ``runs/release.rst``
   final-6        02234c8  sign-off, OPEN      +1.535    0      +0.089     89        0           0.356       ``runs/release.rst``
   grade-6        02234c8  sign-off, OPEN      +0.599    0      +0.065     53        0           0.357       ``runs/release.rst``
   spare-1        d375e64  GDS, ECO            +0.882    0      +0.108     103       0           not read    ``runs/spare-cells.rst``
   metal-a1       2de53f6  sign-off, FAIL      -0.925    0.925  +0.060     not run   0           not read    ``runs/spare-cells.rst``
   metal-a2       2de53f6  sign-off, partial   +1.112    0      +0.060     not run   0           not read    ``runs/spare-cells.rst``
   metal-a3       2de53f6  sign-off, partial   +1.052    0      +0.060     not run   0           not read    ``runs/spare-cells.rst``
   metal-a4       2de53f6  sign-off, partial   +1.197    0      +0.060     not run   0           not read    ``runs/spare-cells.rst``
   spare-ko       2033394  GDS, ECO            +0.774    0      +0.116     80        0           not read    ``runs/spare-cells.rst``
   signoff-15     d93e66c  sign-off, OPEN      +1.076    0      +0.113     103       0           0.338       ``runs/spare-cells.rst``
   final-7        d93e66c  sign-off, OPEN      +1.490    0      +0.060     138       0           0.362       ``runs/spare-cells.rst``
   grade-7        d93e66c  sign-off, OPEN      +0.614    0      +0.079     122       0           0.364       ``runs/spare-cells.rst``
   metal-1        d93e66c  sign-off, OPEN      +1.198    0      +0.060     not run   0           0.362       ``runs/spare-cells.rst``
   rel13-m1       d93e66c  release, FAIL       +1.198    0      +0.060     not run   0           0.362       ``runs/release.rst``
   signoff-16     333e566  sign-off, OPEN      +1.076    0      +0.113     103       0           0.338       ``runs/release.rst``
   final-8        333e566  sign-off, OPEN      +1.490    0      +0.060     138       0           0.362       ``runs/release.rst``
   grade-8        333e566  sign-off, OPEN      +0.614    0      +0.079     122       0           0.364       ``runs/release.rst``
   metal-2        333e566  sign-off, OPEN      +1.198    0      +0.060     not run   0           0.362       ``runs/release.rst``
   regions-1      5765730  trial global route  not read  0      not timed  2,415     not routed  not read    ``runs/unit-regions.rst``
   regions-2      5765730  trial global route  not read  0      not timed  1,850     not routed  not read    ``runs/unit-regions.rst``
   regions-3      5765730  trial global route  not read  0      not timed  1,079     not routed  not read    ``runs/unit-regions.rst``
   regions-4      5765730  trial global route  not read  0      not timed  939       not routed  not read    ``runs/unit-regions.rst``
   regions-5      5765730  trial global route  not read  0      not timed  888       not routed  not read    ``runs/unit-regions.rst``
   regions-6      5765730  GDS, ECO            +1.215    0      +0.095     24        0           not read    ``runs/unit-regions.rst``
   regions-7      5765730  GDS, ECO            +0.656    0      +0.093     100       0           not read    ``runs/unit-regions.rst``
   regions-8      5765730  GDS, ECO            +0.921    0      +0.116     133       0           not read    ``runs/unit-regions.rst``
   regions-9      5765730  GDS, ECO            +0.435    0      +0.108     16        0           not read    ``runs/unit-regions.rst``
   regions-12     5765730  GDS, ECO            +0.275    0      not read   12,222    0           not read    ``runs/unit-regions.rst``
   signoff-17     2c74048  sign-off, OPEN      +0.695    0      +0.112     52        0           0.350       ``runs/unit-regions.rst``
   final-9        2c74048  sign-off, FAIL      +0.539    0      +0.110     1,407     0           0.375       ``runs/unit-regions.rst``
   grade-9        2c74048  sign-off, OPEN      +0.216    0      +0.097     2,377     0           0.386       ``runs/unit-regions.rst``
   metal-3        2c74048  sign-off, partial   not read  0      not read   not run   0           not read    ``runs/unit-regions.rst``
   rel14-final    2c74048  release, FAIL       +0.539    0      +0.110     1,407     0           0.375       ``runs/release.rst``
   signoff-18     3844768  sign-off, OPEN      +1.178    0      +0.110     331       0           0.344       ``runs/release-1.4.1.rst``
   final-10       3844768  sign-off, OPEN      +0.629    0      +0.102     1,087     0           0.384       ``runs/release-1.4.1.rst``
   grade-10       3844768  sign-off, OPEN      +0.153    0      +0.086     2,575     0           0.374       ``runs/release-1.4.1.rst``
   metal-4        3844768  sign-off, OPEN      +0.630    0      +0.102     not run   0           0.384       ``runs/release-1.4.1.rst``
   rel141-final   3844768  release, FAIL       +0.629    0      +0.102     1,087     0           0.384       ``runs/release.rst``
   signoff-19     34f537c  sign-off, OPEN      +0.836    0      +0.106     547       0           0.343       ``runs/release-1.4.2.rst``
   final-11       34f537c  sign-off, OPEN      +0.947    0      +0.109     1,706     0           0.374       ``runs/release-1.4.2.rst``
   grade-11       34f537c  sign-off, OPEN      +0.282    0      +0.108     1,304     0           0.377       ``runs/release-1.4.2.rst``
   metal-5        34f537c  sign-off, OPEN      +0.943    0      +0.109     not run   0           0.374       ``runs/release-1.4.2.rst``
   rel142-final   34f537c  release, FAIL       +0.947    0      +0.109     1,706     0           0.374       ``runs/release.rst``
   =============  =======  ==================  ========  =====  =========  ========  ==========  ==========  =============================
