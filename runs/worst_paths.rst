..
   ---------------------------------------------------------------------------
   worst_paths.rst    Worst setup and hold paths of sign-off run SO7
   ---------------------------------------------------------------------------

=====================================
Worst paths of sign-off run SO7
=====================================

Excerpts of the timing reports of ``signoff run`` in run SO7 (runs.rst
section 17), from build/signoff/roraima_vpu/timing/MODE/CORNER of that run,
on the routed database of run F17. Times are in ns, capacitances in fF. The
worst slack of each mode and corner, the least over each report's paths, is
given below.

===== ======= ============== =============
Mode  Corner  Setup (ps)     Hold (ps)
===== ======= ============== =============
func  SS      +5.7           +20.2
func  TT      +134.7         +11.3
func  FF      +177.3         +1.3
shift SS      +637.5         +20.2
shift TT      +717.5         +11.3
shift FF      +760.2         +1.3
===== ======= ============== =============

1 Setup, func mode, SS
======================

Worst setup path, +5.7 ps, from ``u_sequencer.stage_rope_mask[1][4]_reg``
(clock at 349.0 ps) to ``u_reduce_tree.group_max[10]_reg`` (clock at
1,295.5 ps, 30.0 ps of uncertainty and 29.8 ps of reconvergence pessimism
credit). The data part::

        2    1.9402    0.0376    0.0709    0.4199 ^ u_sequencer.stage_rope_mask[1][4]_reg/QN (SDFHx1_ASAP7_75t_L)
        6    7.3361    0.0197    0.0233    0.4432 ^ rebuffer14997/Y (BUFx6f_ASAP7_75t_SL)
        2    1.4252    0.0240    0.0216    0.4648 v _118517_/Y (NOR2x1_ASAP7_75t_L)
        1    0.6816    0.0131    0.0322    0.4970 v _118518_/Y (OA22x2_ASAP7_75t_L)
        2    2.1684    0.0192    0.0334    0.5304 v _118521_/Y (OA22x2_ASAP7_75t_L)
        2    1.6699    0.0216    0.0476    0.5780 v _118525_/Y (OA211x2_ASAP7_75t_L)
        1    0.8328    0.0184    0.0473    0.6253 v _118577_/Y (OA211x2_ASAP7_75t_L)
        1    1.0108    0.0181    0.0398    0.6650 v _118578_/Y (AO32x1_ASAP7_75t_L)
        4    3.5425    0.0206    0.0289    0.6939 v _118579_/Y (AO211x2_ASAP7_75t_SL)
        2    1.5715    0.0220    0.0325    0.7264 v _118617_/Y (OR3x1_ASAP7_75t_SL)
        1    0.9899    0.0189    0.0458    0.7722 v _118876_/Y (OA211x2_ASAP7_75t_L)
        1    1.6347    0.0167    0.0360    0.8082 v _118877_/Y (MAJx2_ASAP7_75t_L)
        1    0.9570    0.0137    0.0337    0.8419 v _118878_/Y (MAJx2_ASAP7_75t_L)
        1    1.0317    0.0148    0.0330    0.8749 v _118879_/Y (MAJx2_ASAP7_75t_L)
        2    2.1229    0.0203    0.0366    0.9115 v _118880_/Y (MAJx2_ASAP7_75t_L)
        1    1.3485    0.0207    0.0380    0.9495 v _118883_/Y (OR3x1_ASAP7_75t_L)
        1    0.7248    0.0202    0.0180    0.9675 ^ _118887_/Y (NAND2x1_ASAP7_75t_L)
        1    1.0098    0.0233    0.0316    0.9991 ^ _118892_/Y (AO32x1_ASAP7_75t_L)
        1    1.4030    0.0194    0.0229    1.0220 ^ _118898_/Y (AO21x1_ASAP7_75t_SL)
        1    1.4053    0.0178    0.0295    1.0515 ^ _118899_/Y (MAJx2_ASAP7_75t_L)
        1    1.1409    0.0180    0.0282    1.0797 ^ _118900_/Y (MAJx2_ASAP7_75t_L)
        2    1.5460    0.0197    0.0296    1.1093 ^ _118901_/Y (MAJx2_ASAP7_75t_L)
        1    0.6515    0.0133    0.0252    1.1345 ^ _118902_/Y (OA21x2_ASAP7_75t_L)
        2    2.7975    0.0232    0.0312    1.1657 ^ _118903_/Y (AND3x2_ASAP7_75t_SL)
        7    5.0350    0.0348    0.0361    1.2017 ^ clone18152/Y (BUFx2_ASAP7_75t_L)
        1    0.5190    0.0150    0.0327    1.2344 ^ _118961_/Y (AO222x2_ASAP7_75t_L)
        1    1.4536    0.0276    0.0283    1.2627 ^ _118962_/Y (AO221x1_ASAP7_75t_L)
                       0.0276    0.0003    1.2630 ^ u_reduce_tree.group_max[10]_reg/D (SDFHx1_ASAP7_75t_L)
                                           1.2630   data arrival time

2 Hold, FF
==========

The worst hold path at FF, +1.3 ps, is the same in both modes. It runs
from the input port ``desc_data[56]``, whose external delay counts from
the clock arrival at a reference register (the mean arrival of the
register tree), through its port buffer to ``u_desc_queue.entry_data[3][56]_reg``.
The data part and the capture side::

                                 0.0000    0.1837 v input external delay
        1    0.8504    0.0055    0.0013    0.1850 v desc_data[56] (in)
        4    9.8625    0.0197    0.0165    0.2015 v port_buffer_10413991/Y (BUFx4_ASAP7_75t_L)
        1    0.7008    0.0060    0.0267    0.2282 v _172485_/Y (AO21x1_ASAP7_75t_L)
                       0.0060    0.0001    0.2283 v u_desc_queue.entry_data[3][56]_reg/D (SDFHx1_ASAP7_75t_L)
                                           0.2283   data arrival time
        2   14.9364    0.0089    0.0141    0.0170 ^ clkbuf_port_core_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.6298    0.0120    0.0454    0.0624 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
        2    9.6932    0.0105    0.0155    0.0779 ^ clkbuf_0_core_clk_root_regs/Y (BUFx12_ASAP7_75t_SL)
        2    9.6075    0.0099    0.0211    0.0990 ^ clkbuf_1_1_0_core_clk_root_regs/Y (BUFx12_ASAP7_75t_SL)
        2    9.6184    0.0103    0.0249    0.1239 ^ clkbuf_2_2_0_core_clk_root_regs/Y (BUFx12_ASAP7_75t_SL)
        4   14.3564    0.0119    0.0257    0.1496 ^ clkbuf_3_4_0_core_clk_root_regs/Y (BUFx12_ASAP7_75t_SL)
        4   11.3554    0.0123    0.0260    0.1757 ^ clkbuf_5_16_0_core_clk_root_regs/Y (BUFx12_ASAP7_75t_SL)
        8   13.8214    0.0126    0.0200    0.1957 ^ clkbuf_7_66__f_core_clk_root_regs/Y (BUFx12_ASAP7_75t_SL)
       10    7.7984    0.0107    0.0181    0.2138 ^ clkbuf_leaf_890_core_clk_root_regs/Y (BUFx8_ASAP7_75t_SL)
                       0.0108    0.0003    0.2141 ^ u_desc_queue.entry_data[3][56]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2221   clock uncertainty
                                 0.0000    0.2221   clock reconvergence pessimism
                                 0.0049    0.2270   library hold time
                                           0.2270   data required time
   -------------------------------------------------------------------------------------
                                           0.2270   data required time
                                          -0.2283   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0013   slack (MET)
