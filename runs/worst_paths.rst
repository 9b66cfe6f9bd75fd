..
   ---------------------------------------------------------------------------
   worst_paths.rst    Worst setup and hold paths of sign-off run SO4
   ---------------------------------------------------------------------------

=====================================
Worst paths of sign-off run SO4
=====================================

Excerpts of the timing reports of ``signoff run`` in run SO4 (runs.rst
section 14), from build/signoff/roraima_vpu/timing/MODE/CORNER of that run,
on the routed database of run F14. Times are in ns, capacitances in fF. The
worst slack of each mode and corner, the least over each report's paths, is
given below.

===== ======= ============== =============
Mode  Corner  Setup (ps)     Hold (ps)
===== ======= ============== =============
func  SS      +10.4          +22.5
func  TT      +108.7         +14.5
func  FF      +151.9         +4.8
shift SS      +638.1         +22.0
shift TT      +718.8         +14.5
shift FF      +761.8         +4.8
===== ======= ============== =============

1 Setup, func mode, SS
======================

Worst setup path, +10.4 ps, from ``u_scalar_unit.u_multiplier.product[35]_reg``
(clock at 346.5 ps) to ``u_scalar_unit.u_rsqrt.ring_radicand[15]_reg``
(clock at 1,266.6 ps), the same path as in run SO3. The data part::

        3    2.1883    0.0388    0.0712    0.4177 v u_scalar_unit.u_multiplier.product[35]_reg/QN (SDFHx1_ASAP7_75t_L)
       13   18.5261    0.0910    0.0632    0.4809 v place11179/Y (BUFx2_ASAP7_75t_L)
        6    6.7195    0.0646    0.0585    0.5394 ^ _108682_/Y (INVx2_ASAP7_75t_L)
        1    0.5825    0.0155    0.0279    0.5674 ^ _108683_/Y (AO21x1_ASAP7_75t_L)
        1    0.6683    0.0161    0.0220    0.5894 ^ _108685_/Y (AO21x1_ASAP7_75t_L)
        1    0.8501    0.0186    0.0233    0.6126 ^ _108687_/Y (AO21x1_ASAP7_75t_L)
        1    0.7035    0.0170    0.0231    0.6357 ^ _108689_/Y (AO21x1_ASAP7_75t_L)
        1    0.6875    0.0165    0.0225    0.6582 ^ _108691_/Y (AO21x1_ASAP7_75t_L)
        1    1.8770    0.0293    0.0292    0.6875 ^ _108694_/Y (AO21x1_ASAP7_75t_L)
        3    2.6549    0.0414    0.0472    0.7346 ^ _108727_/Y (AO221x1_ASAP7_75t_L)
        2    4.7279    0.0974    0.0524    0.7870 v _108740_/Y (AOI221x1_ASAP7_75t_L)
       73   58.8751    0.1052    0.0564    0.8434 v place8698/Y (BUFx6f_ASAP7_75t_L)
        2    1.2871    0.0293    0.1406    0.9840 v _109214_/Y (OA211x2_ASAP7_75t_SL)
        2    1.1110    0.0211    0.0390    1.0231 v _109313_/Y (OR3x1_ASAP7_75t_L)
        1    0.7355    0.0235    0.0446    1.0677 v _109410_/Y (OA211x2_ASAP7_75t_L)
        1    0.7095    0.0159    0.0132    1.0808 ^ _109411_/Y (INVx1_ASAP7_75t_L)
        2    2.1778    0.0252    0.0294    1.1102 ^ _109412_/Y (OA21x2_ASAP7_75t_L)
        1    0.6451    0.0177    0.0318    1.1420 ^ _109415_/Y (OA211x2_ASAP7_75t_L)
        1    0.4508    0.0094    0.0087    1.1507 v _109416_/Y (INVx1_ASAP7_75t_L)
        1    0.9776    0.0216    0.0419    1.1926 v _109417_/Y (OA211x2_ASAP7_75t_L)
        1    0.7933    0.0164    0.0282    1.2208 v _109418_/Y (AO21x1_ASAP7_75t_L)
                       0.0164    0.0001    1.2208 v u_scalar_unit.u_rsqrt.ring_radicand[15]_reg/D (SDFHx1_ASAP7_75t_L)
                                           1.2208   data arrival time

2 Hold, FF
==========

The worst hold path at FF, +4.8 ps, is the same in both modes. It runs
from the host's write data register to a write data pin of the rope table
SRAM, whose clock comes from its own macro buffer. No path from a scan
input is among the ten worst of the shift mode at FF, where run SO3 missed
by 2.1 ps on ``scan_in[7]``. The data part and the capture clock's last
stage::

        4    3.3261    0.0256    0.0363    0.2257 ^ u_host.u_csr.mem_write_data[114]_reg/QN (SDFHx1_ASAP7_75t_L)
        1    0.9029    0.0065    0.0126    0.2382 ^ _124456_/Y (AND2x2_ASAP7_75t_L)
        1    5.6522    0.0227    0.0113    0.2495 v _124457_/Y (AOI21x1_ASAP7_75t_L)
                       0.0172    0.0012    0.2507 v u_rope_table.u_macro/wd_in[114] (fakeram_256x128)
                                           0.2507   data arrival time
        1   26.0243    0.0259    0.0392    0.1991 ^ clkbuf_macro_3/Y (BUFx8_ASAP7_75t_SL)
                       0.0263    0.0082    0.2073 ^ u_rope_table.u_macro/clk (fakeram_256x128)
                                 0.0080    0.2153   clock uncertainty
                                -0.0194    0.1959   clock reconvergence pessimism
                                 0.0500    0.2459   library hold time
                                           0.2459   data required time
   -------------------------------------------------------------------------------------
                                           0.2459   data required time
                                          -0.2507   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0048   slack (MET)
