=================================
Runs 005 to 008: the clock trees
=================================

Run 005 placed the RTL of commit ``6d5156f`` in the wider outline of
3,030 x 2,020 um (``make place``). Before any timing repair the slow corner
read -0.935 ns, in a lane walker's ``saturated`` path, where an unsized
``nor3_1`` drove 131 fF in 2.0 ns. Utilization was 51.4%.

::

    timing: slow corner, worst setup slack -0.935 ns, total -5.4 ns
    area: 81199 cells, 1272177 um2 of cells, utilization 51.4%

Runs 006 to 008 built the clock trees on that placement (``make cts``), each
with setup and hold repair at both corners afterwards.

Run 006 gave the SRAMs a tree of their own without the builder's delay
balancing (``-no_insertion_delay``) and buffers every 120 um. The trunk of
``clk`` held 19 buffers in series and the branch behind the setup's reader
clock gate was not balanced, so latency ran from 3.0 to 5.2 ns. The SRAMs
came out level with their registers instead of ahead of them, and
``report_check_types`` showed buffers with 16 loads on small gated trees.

::

    Clock clk
       5.22 source latency u_setup.u_slope.u_step_divider.divisor[109]$_DFF_P_/CLK ^
      -3.00 target latency u_setup.port_address[0]$_DFF_P_/CLK ^
    --------------
       2.28 setup skew

Run 007 let the builder balance gated branches, spaced buffers 200 um apart,
split every clock buffer over eight loads into two in parallel, and then moved
each SRAM's clock pins up its tree to the net nearest 0.5 ns ahead of the
macro's registers. The trunk fell to 12 buffers. The SRAMs led by 0.50 to
0.76 ns, but six of them hung on one net across the die, which then drove
11 loads, and four SRAM clock pins had a slew of 0.43 ns against their limit
of 0.38 ns.

Run 008 keeps run 007's tree and gives each SRAM a buffer of its own beside
the macro (``sg13g2_buf_8``), fed from the chosen net. It is the committed
form (``flow/cts.tcl``, ``flow/lib/clock.tcl``).

===========================  ==========  ==========  ==========
Figure                       Run 006     Run 007     Run 008
===========================  ==========  ==========  ==========
SRAM clock lead (ns)         -0.09 to    0.50 to     0.30 to
                             0.86        0.76        0.80
Setup after repair (ns)      -0.044      +0.027      +0.018
Fanout, slew, cap misses     13          5           0
Hold buffers                 n/a         n/a         555
Cell area (um2)              1,422,836   1,394,502   1,396,016
Utilization                  54.1%       53.6%       53.6%
===========================  ==========  ==========  ==========

The lead is the macro's clock arrival less the mean arrival of the registers
that take its read data (``cts_sram_clocks.rpt``). It falls short of 0.5 ns
at three lane SRAMs (0.30 to 0.39 ns), because the next net up the tree is
more than 0.5 ns earlier. Hold at the SRAM inputs was repaired at both
corners with that lead.

The clock skew that ``report_clock_skew`` gives (1.80 ns) is between a
lane's accumulator registers and the clock pin of its sweep clock gate, which
sits ahead of its own branch by design. The trees were not judged by
``signoff`` at this stage.
