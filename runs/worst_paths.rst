..
   ---------------------------------------------------------------------------
   worst_paths.rst    Worst setup and hold paths of sign-off run SO3
   ---------------------------------------------------------------------------

=====================================
Worst paths of sign-off run SO3
=====================================

Excerpts of the timing reports of ``signoff run`` in run SO3 (runs.rst
section 13), from build/signoff/roraima_vpu/timing/MODE/CORNER of that run,
on the routed database of run F13. Times are in ns, capacitances in fF. The
worst slack of each mode and corner, the least over each report's paths, is
given below.

===== ======= ============== =============
Mode  Corner  Setup (ps)     Hold (ps)
===== ======= ============== =============
func  SS      +11.3          +22.9
func  TT      +141.6         +16.3
func  FF      +184.6         +3.7
shift SS      +639.5         +18.3
shift TT      +719.2         +6.2
shift FF      +762.2         -2.1
===== ======= ============== =============

1 Setup, func mode, SS
======================

Worst setup path, +11.3 ps, from ``u_scalar_unit.u_multiplier.product[35]_reg``
(clock at 357.0 ps) to ``u_scalar_unit.u_rsqrt.ring_radicand[15]_reg``
(clock at 1,266.7 ps). The path of SO2 through the host request register is
gone, since each store group now has its own copy (commit 98cbf35). The data
part::

        3    2.3260    0.0400    0.0726    0.4296 v u_scalar_unit.u_multiplier.product[35]_reg/QN (SDFHx1_ASAP7_75t_L)
       13   18.8924    0.0820    0.0534    0.4829 v place11179/Y (BUFx2_ASAP7_75t_SL)
        6    6.7280    0.0627    0.0570    0.5400 ^ _108682_/Y (INVx2_ASAP7_75t_L)
        1    0.5833    0.0154    0.0280    0.5680 ^ _108683_/Y (AO21x1_ASAP7_75t_L)
        1    0.6957    0.0163    0.0221    0.5901 ^ _108685_/Y (AO21x1_ASAP7_75t_L)
        1    0.9821    0.0203    0.0241    0.6142 ^ _108687_/Y (AO21x1_ASAP7_75t_L)
        1    0.7250    0.0172    0.0237    0.6379 ^ _108689_/Y (AO21x1_ASAP7_75t_L)
        1    0.6778    0.0163    0.0225    0.6604 ^ _108691_/Y (AO21x1_ASAP7_75t_L)
        1    1.9774    0.0305    0.0297    0.6901 ^ _108694_/Y (AO21x1_ASAP7_75t_L)
        3    2.4977    0.0397    0.0466    0.7367 ^ _108727_/Y (AO221x1_ASAP7_75t_L)
        2    4.9151    0.0999    0.0533    0.7900 v _108740_/Y (AOI221x1_ASAP7_75t_L)
       73   58.6404    0.0909    0.0483    0.8383 v place8698/Y (BUFx6f_ASAP7_75t_SL)
        2    1.2567    0.0293    0.1450    0.9833 v _109214_/Y (OA211x2_ASAP7_75t_SL)
        2    1.0689    0.0207    0.0388    1.0222 v _109313_/Y (OR3x1_ASAP7_75t_L)
        1    0.7600    0.0235    0.0445    1.0666 v _109410_/Y (OA211x2_ASAP7_75t_L)
        1    0.7116    0.0159    0.0132    1.0798 ^ _109411_/Y (INVx1_ASAP7_75t_L)
        2    2.3131    0.0259    0.0298    1.1096 ^ _109412_/Y (OA21x2_ASAP7_75t_L)
        1    0.6518    0.0178    0.0320    1.1417 ^ _109415_/Y (OA211x2_ASAP7_75t_L)
        1    0.4377    0.0093    0.0086    1.1503 v _109416_/Y (INVx1_ASAP7_75t_L)
        1    0.9497    0.0214    0.0418    1.1921 v _109417_/Y (OA211x2_ASAP7_75t_L)
        1    0.7793    0.0163    0.0280    1.2201 v _109418_/Y (AO21x1_ASAP7_75t_L)
                       0.0163    0.0001    1.2202 v u_scalar_unit.u_rsqrt.ring_radicand[15]_reg/D (SDFHx1_ASAP7_75t_L)
                                           1.2202   data arrival time

2 Hold, shift mode, FF
======================

The one hold miss, -2.1 ps, runs from ``scan_in[7]`` through its port
buffer, which the ECO made RVT, to the first flop of chain 7. The input
delay counts from the clock arrival of the reference register
(``u_scalar_unit.u_multiplier.operand_a[5]_reg``, 182.3 ps). The data
part and the capture clock's last stage::

                                 0.0000    0.1823 v input external delay
        1    0.8874    0.0056    0.0014    0.1837 v scan_in[7] (in)
        1   13.3697    0.0221    0.0213    0.2050 v port_buffer_26211960/Y (BUFx4_ASAP7_75t_R)
                       0.0570    0.0159    0.2209 v u_desc_queue.entry_data[1][57]_reg/SI (SDFHx1_ASAP7_75t_L)
                                           0.2209   data arrival time
       11    7.8352    0.0109    0.0200    0.2115 ^ clkbuf_leaf_842_core_clk_root_regs/Y (BUFx8_ASAP7_75t_SL)
                       0.0112    0.0010    0.2124 ^ u_desc_queue.entry_data[1][57]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2204   clock uncertainty
                                 0.0000    0.2204   clock reconvergence pessimism
                                 0.0026    0.2230   library hold time
                                           0.2230   data required time
   -------------------------------------------------------------------------------------
                                           0.2230   data required time
                                          -0.2209   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0021   slack (VIOLATED)

3 Hold, func mode, FF
=====================

Worst hold path in func mode, +3.7 ps, from the host's write data register
to a write data pin of the rope table SRAM, whose clock comes from its own
macro buffer. The data part and the capture clock's last stage::

        4    3.2710    0.0253    0.0362    0.2241 ^ u_host.u_csr.mem_write_data[114]_reg/QN (SDFHx1_ASAP7_75t_L)
        1    0.8736    0.0064    0.0125    0.2366 ^ _124456_/Y (AND2x2_ASAP7_75t_L)
        1    5.5780    0.0222    0.0113    0.2479 v _124457_/Y (AOI21x1_ASAP7_75t_L)
                       0.0168    0.0009    0.2488 v u_rope_table.u_macro/wd_in[114] (fakeram_256x128)
                                           0.2488   data arrival time
        1   26.0600    0.0259    0.0388    0.1983 ^ clkbuf_macro_3/Y (BUFx8_ASAP7_75t_SL)
                       0.0263    0.0082    0.2065 ^ u_rope_table.u_macro/clk (fakeram_256x128)
                                 0.0080    0.2145   clock uncertainty
                                -0.0194    0.1952   clock reconvergence pessimism
                                 0.0500    0.2452   library hold time
                                           0.2452   data required time
   -------------------------------------------------------------------------------------
                                           0.2452   data required time
                                          -0.2488   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0037   slack (MET)
