..
   ---------------------------------------------------------------------------
   worst_paths.rst    Worst setup and hold paths of sign-off run SO2
   ---------------------------------------------------------------------------

=====================================
Worst paths of sign-off run SO2
=====================================

Excerpts of the timing reports of ``signoff run`` in run SO2 (runs.rst
section 9), from build/signoff/roraima_vpu/timing/MODE/CORNER of that run.
Times are in ns, capacitances in fF.

1 Setup, func mode, SS
======================

Worst setup path, +8.4 ps. The launch clock reaches
``u_host.u_csr.mem_req_reg`` at 297.7 ps and the capture clock reaches
``u_sequencer.store_data[118]_reg`` at 1,247.8 ps (247.8 ps latency), so the
path has 50 ps less than its period. The data part::

                       0.0159    0.0004    0.2977 ^ u_host.u_csr.mem_req_reg/CLK (SDFHx1_ASAP7_75t_L)
        9    7.5015    0.0831    0.0982    0.3959 v u_host.u_csr.mem_req_reg/QN (SDFHx1_ASAP7_75t_L)
        5    6.6407    0.0988    0.0718    0.4677 ^ _105325_/Y (NAND2x1_ASAP7_75t_L)
        5    7.3230    0.0972    0.0719    0.5396 ^ _105326_/Y (AND3x1_ASAP7_75t_L)
        2    1.4825    0.0542    0.0410    0.5806 v _105328_/Y (NOR3x1_ASAP7_75t_L)
        2    1.3507    0.0169    0.0317    0.6123 v _135234_/Y (AND4x1_ASAP7_75t_L)
        2    2.0919    0.0256    0.0335    0.6458 v _137149_/Y (AO21x1_ASAP7_75t_L)
        2    1.4968    0.0198    0.0320    0.6779 v _137164_/Y (AO21x1_ASAP7_75t_L)
        2    1.3157    0.0216    0.0389    0.7167 v _137165_/Y (OR3x1_ASAP7_75t_L)
        4    4.0883    0.0243    0.0345    0.7512 v _137166_/Y (AND2x2_ASAP7_75t_L)
        1   12.2051    0.0614    0.0489    0.8001 v place8306/Y (BUFx2_ASAP7_75t_L)
       57   67.1182    0.1142    0.0535    0.8535 v place8305/Y (BUFx6f_ASAP7_75t_L)
       51   49.4605    0.0955    0.1719    1.0255 v place8304/Y (BUFx6f_ASAP7_75t_L)
       39   34.7752    0.1038    0.1026    1.1281 v place8303/Y (BUFx3_ASAP7_75t_SL)
        1    0.7077    0.0349    0.0431    1.1712 ^ _138621_/Y (NAND2x1_ASAP7_75t_L)
        1    0.6566    0.0173    0.0275    1.1987 ^ _138622_/Y (OA21x2_ASAP7_75t_L)
                       0.0173    0.0001    1.1988 ^ u_sequencer.store_data[118]_reg/D (SDFHx1_ASAP7_75t_L)
                                           1.1988   data arrival time

The request bit of the CSR block reaches the store-data registers through
a chain of repair buffers with 57, 51 and 39 loads, of which ``place8303``
is SLVT. Capture side: clock uncertainty -30.0 ps, reconvergence pessimism
+14.2 ps, setup time -24.9 ps.

2 Hold, func mode, FF
=====================

Worst hold path, +1.5 ps, a scan link from one rope word register to the
next, clocked through two different rope-word clock gates. The same path is
the worst in shift mode::

   Startpoint: u_rope_slot.g_word[13].value[125]_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_rope_slot.g_word[4].value[120]_reg
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   ...
        2    1.5764    0.0158    0.0316    0.2168 v u_rope_slot.g_word[13].value[125]_reg/QN (SDFHx1_ASAP7_75t_L)
                       0.0159    0.0003    0.2170 v u_rope_slot.g_word[4].value[120]_reg/SI (SDFHx1_ASAP7_75t_L)
                                           0.2170   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.6367    0.0082    0.0029    0.0029 ^ core_clk (in)
        2   15.3171    0.0090    0.0143    0.0172 ^ clkbuf_port_core_clk/Y (BUFx12_ASAP7_75t_SL)
        2    6.6196    0.0129    0.0419    0.0591 ^ clkbuf_0_core_clk_root/Y (BUFx12_ASAP7_75t_SL)
        2    5.8217    0.0093    0.0166    0.0757 ^ clkbuf_1_1__f_core_clk_root/Y (BUFx12_ASAP7_75t_SL)
        2    3.7327    0.0084    0.0160    0.0917 ^ delaybuf_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
        4    9.8666    0.0119    0.0176    0.1093 ^ clkbuf_leaf_1_core_clk_root/Y (BUFx8_ASAP7_75t_SL)
        1    9.5445    0.0223    0.0166    0.1258 ^ u_rope_slot.u_word_clock_gate[4].u_cell/GCLK (ICGx3_ASAP7_75t_L)
        4   16.4620    0.0153    0.0285    0.1544 ^ clkbuf_0_u_rope_slot.u_word_clock_gate[4].gated_clk/Y (BUFx12_ASAP7_75t_SL)
        4   14.1407    0.0135    0.0236    0.1780 ^ clkbuf_2_3_0_u_rope_slot.u_word_clock_gate[4].gated_clk/Y (BUFx12_ASAP7_75t_SL)
        8   21.6109    0.0131    0.0205    0.1985 ^ clkbuf_4_13__f_u_rope_slot.u_word_clock_gate[4].gated_clk/Y (BUFx12_ASAP7_75t_SL)
                       0.0450    0.0142    0.2127 ^ u_rope_slot.g_word[4].value[120]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2207   clock uncertainty
                                -0.0136    0.2071   clock reconvergence pessimism
                                 0.0084    0.2155   library hold time
                                           0.2155   data required time
   -------------------------------------------------------------------------------------
                                           0.2155   data required time
                                          -0.2170   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0015   slack (MET)
