..
   ---------------------------------------------------------------------------
   worst_paths.rst    Worst setup and hold paths of sign-off run SO8
   ---------------------------------------------------------------------------

=====================================
Worst paths of sign-off run SO8
=====================================

Excerpts of the timing reports of ``signoff run`` in run SO8 (runs.rst
section 18), from build/signoff/roraima_vpu/timing/MODE/CORNER of that run,
on the routed database of run F18. Times are in ns, capacitances in fF. The
worst slack of each mode and corner, the least over each report's paths, is
given below.

===== ======= ============== =============
Mode  Corner  Setup (ps)     Hold (ps)
===== ======= ============== =============
func  SS      +3.2           +19.8
func  TT      +107.7         +12.1
func  FF      +152.8         +5.1
shift SS      +636.9         +11.5
shift TT      +717.4         +12.1
shift FF      +760.0         +5.1
===== ======= ============== =============

1 Setup, func mode, SS
======================

Worst setup path, +3.2 ps, from the input port ``scal_ready`` to
``u_scalar_out.buffer_data[14][7]_reg`` (clock at 1,263.3 ps, 30.0 ps of
uncertainty). The external delay of 400 ps counts from the clock arrival at
a reference register (308.9 ps). The ready fans out through two BUFx3
stages of 32 loads each to the 16 record buffers. The data part::

                              0.4000    0.7089 v input external delay
     1    1.0013    0.0126    0.0035    0.7124 v scal_ready (in)
     3    9.6300    0.0345    0.0413    0.7537 v port_buffer_24611947/Y (BUFx4_ASAP7_75t_L)
     4    3.0641    0.0257    0.0440    0.7977 v _152135_/Y (OR2x2_ASAP7_75t_L)
     3    5.6228    0.0561    0.0487    0.8464 v _152139_/Y (AO21x1_ASAP7_75t_L)
     2    1.2656    0.0301    0.0249    0.8713 ^ _159079_/Y (INVx1_ASAP7_75t_L)
     7    8.2042    0.1069    0.0702    0.9415 ^ _161726_/Y (AND3x1_ASAP7_75t_L)
    16   17.7886    0.0351    0.0540    0.9954 ^ place9003/Y (BUFx10_ASAP7_75t_L)
    32   31.2256    0.1189    0.0639    1.0594 ^ fanout14184/Y (BUFx3_ASAP7_75t_SL)
    32   28.1584    0.1118    0.0589    1.1183 ^ fanout12068/Y (BUFx3_ASAP7_75t_SL)
     1    0.6602    0.0188    0.0671    1.1853 ^ _172571_/Y (AND3x1_ASAP7_75t_L)
     1    0.6860    0.0186    0.0199    1.2052 ^ _172572_/Y (AO21x1_ASAP7_75t_L)
                    0.0186    0.0001    1.2053 ^ u_scalar_out.buffer_data[14][7]_reg/D (SDFHx1_ASAP7_75t_L)
                                        1.2053   data arrival time
                                        1.2085   data required time
                                        0.0032   slack (MET)

2 Hold, FF
==========

The worst hold path at FF, +5.1 ps, is the same in both modes. It is a scan
link in the slot registers, from ``u_rope_slot.g_word[15].value[54]_reg`` to
the scan input of ``u_rope_slot.g_word[1].value[54]_reg``, with each
register behind its own word clock gate. The launch and the data part, and
the capture side::

     1    8.2765    0.0199    0.0137    0.1212 ^ u_rope_slot.u_word_clock_gate[15].u_cell/GCLK (ICGx3_ASAP7_75t_L)
     4   14.6200    0.0137    0.0231    0.1443 ^ clkbuf_0_u_rope_slot.u_word_clock_gate[15].gated_clk/Y (BUFx12_ASAP7_75t_SL)
     4   12.4599    0.0124    0.0199    0.1642 ^ clkbuf_2_3_0_u_rope_slot.u_word_clock_gate[15].gated_clk/Y (BUFx12_ASAP7_75t_SL)
     8    8.2026    0.0102    0.0159    0.1801 ^ clkbuf_4_15__f_u_rope_slot.u_word_clock_gate[15].gated_clk/Y (BUFx12_ASAP7_75t_SL)
                    0.0103    0.0005    0.1806 ^ u_rope_slot.g_word[15].value[54]_reg/CLK (SDFHx1_ASAP7_75t_L)
     2    1.7574    0.0168    0.0302    0.2109 v u_rope_slot.g_word[15].value[54]_reg/QN (SDFHx1_ASAP7_75t_L)
                    0.0168    0.0002    0.2111 v u_rope_slot.g_word[1].value[54]_reg/SI (SDFHx1_ASAP7_75t_L)
                                        0.2111   data arrival time

     1   12.4509    0.0278    0.0161    0.1142 ^ u_rope_slot.u_word_clock_gate[1].u_cell/GCLK (ICGx3_ASAP7_75t_L)
     4   15.8442    0.0123    0.0326    0.1469 ^ clkbuf_0_u_rope_slot.u_word_clock_gate[1].gated_clk/Y (BUFx12_ASAP7_75t_SL)
     4   12.6191    0.0136    0.0342    0.1811 ^ clkbuf_2_3_0_u_rope_slot.u_word_clock_gate[1].gated_clk/Y (BUFx12_ASAP7_75t_SL)
     9   10.4575    0.0114    0.0186    0.1996 ^ clkbuf_4_15__f_u_rope_slot.u_word_clock_gate[1].gated_clk/Y (BUFx12_ASAP7_75t_SL)
                    0.0116    0.0008    0.2004 ^ u_rope_slot.g_word[1].value[54]_reg/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2084   clock uncertainty
                             -0.0075    0.2009   clock reconvergence pessimism
                              0.0051    0.2059   library hold time
                                        0.2059   data required time
                                       -0.2111   data arrival time
                                        0.0051   slack (MET)

Only the worst path of each kind is given. The full reports were read for
the figures of the table and were not kept, since they belong to the build.
