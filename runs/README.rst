..
   ------------------------------------------------------------------
   README.rst : table of implementation and verification runs
   ------------------------------------------------------------------

#######
Run log
#######

Every run that decided something is listed below with the stage it reached.
Slack figures are setup WNS and TNS at the slow corner and hold WNS at the
fast corner, in ns; area is the standard-cell area at the stage reached. A
record of each run stands beside this file.

=====  =================================  ============  ========  ========  =========  ========  =====  ==========  ========
Run    Purpose                            Stage         WNS       TNS       Hold       Overflow  DRC    Area um2    Commit
=====  =================================  ============  ========  ========  =========  ========  =====  ==========  ========
R01    bench on the first integrated RTL  RTL bench     -         -         -          -         -      -           839b430
R02    mutants and coverage               RTL           -         -         -          -         -      -           839b430
R03    first placement, 12 iterations     placement     -6.84     -372.4    -0.05      -         -      1,032,228   839b430
R04    placement at 53%, 10 iterations    placement     0.00      0         -0.10      -         -      912,966     1cb7827
R05    function checks at 10 iterations   RTL, placed   -         -         -          -         -      -           a5254ca
R06    clock tree, routing, GDS           GDS           -1.52     -22.1     -3.25      0         0      984,599     da874e5
R07    whole sign-off on R06's layout     sign-off      -2.37     -109.4    -0.24      0         -      -           25f96c4
R08    DRC with the denser fill, EM       sign-off      -         -         -          -         20475  -           821d143
R09    seeds, clock balance, shift hold   global route  0.00      0         0.051      8,334     -      -           fa73fba
R10    TopMetal1 spine, R09's placement   clock tree    0.00      0         -          -         -      -           fa73fba
R11    routed layout, whole sign-off      sign-off      -0.79     -10.48    -0.22      0         0      994,750     69fbc7f
R12    port balance to the clock mean     partial       -1.03     -19.72    -0.11      0         -      990,700     5d084dc
R13    supply straps at the core edges    partial       -1.21     -37.84    -0.07      0         -      990,936     bd77ae4
R14    corner loads, adders, clock slew   sign-off      -0.01     -0.02     0.019      0         0      1,024,885   dd9708b
R15    scan stitch, repair margins        sign-off      0.09      0         0.003      0         0      1,024,523   a814279
R16    SRAM input drivers at buf_8        sign-off      0.11      0         -0.004     0         0      1,028,043   af4efd7
R17    SRAM drivers before hold repair    sign-off      0.02      0         0.031      0         0      1,029,207   c84d21b
R18    mutant survivors, better tests     RTL           -         -         -          -         -      -           4757e4e
R19    outline at 53%, reset tree, ECO    ECO stage     -0.12     -0.32     -0.085     0         0      1,043,222   24fecda
R20    SRAM clock lead, first ECO         partial       -0.40     -0.40     0.050      0         0      1,066,798   b2fe5c9
R21    release 1.0, clean make signoff    sign-off      -0.03     -0.04     0.058      0         0      1,067,145   f531fd1
R22    ECO setup margin, rib rule         sign-off      0.13      0         0.063      0         0      1,067,117   460eb27
R23    ECO open-net reroute               partial       0.06      0         0.063      0         0      1,067,117   ccfd2ec
R24    whole sign-off of R23's layout     sign-off      -         -         0.063      0         0      1,067,117   410c63f
R25    clock band split trials            global route  -0.53     -         0.075      -         -      -           ceb5ee9
R26    band split, whole run              sign-off      -0.01     -0.01     0.054      0         0      1,062,776   ceb5ee9
R27    ECO slow-data repair, sign-off     sign-off      0.21      0         0.054      0         0      1,062,799   a35658a
R28    release 1.1, clean make signoff    sign-off      0.21      0         0.054      0         0      1,062,799   095521b
R29    spare cells, capture seeds         partial       0.16      0         0.088      0         -      1,067,032   9b46f29
R30    release 1.2, clean make signoff    sign-off      0.11      0         0.111      0         0      1,067,011   4e6b52c
R31    SRAM clock lead, rail EM trace     route, IR     -         -         -          0         -      -           4e6b52c
R32    TopMetal1 straps at half pitch     route, IR     -         -         -          0         -      -           4e6b52c+
R33    TopMetal2 straps at 16 um, probe   IR on R30     -         -         -          -         -      -           4e6b52c+
R34    release 1.2, clean make signoff    sign-off      0.06      0         0.112      0         0      1,066,991   1efa5c4
R35    revision B stage on R34's layout   sign-off (B)  0.06      0         0.112      0         0      1,066,991   f5ad976
R36    release 1.3, clean make signoff    sign-off      0.13      0         0.110      0         0      1,067,029   f5ad976
R37    stage reruns, first difference     placement     -         -         -          -         -      -           a27e0bd
R38    two builds side by side            sign-off      0.21      0         0.086      0         -      1,070,908   3cb271f
R39    release 1.4, clean make signoff    sign-off      0.21      0         0.086      0         0      1,070,908   3662ac2
R40    ports one corner a session         final report  -         -         -          -         -      -           3662ac2
R41    folded design, first build         power         0.06      0         0.017      0         -      1,071,419   7d6fd6b
R42    C1 to C3 with FIFO gates           global route  -         -         -          2,443     -      -           575012d
R43    C1 to C3, buf_4 leaf, scan order   ECO stage     0.06      0         0.120      0         -      1,090,866   49e27db
R44    revision C candidate, two builds   ECO stage     0.00      0         -          0         -      1,084,218   d02d0fd
R45    three faults mended, sign-off      sign-off      0.02      0         0.059      0         0      1,081,206   386aad1
R46    idle test mended, far clocks       sign-off      0.15      0         0.111      0         0      1,068,555   ec0d293
=====  =================================  ============  ========  ========  =========  ========  =====  ==========  ========
