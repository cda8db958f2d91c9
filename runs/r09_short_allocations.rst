==================================================
Run r09: short allocations after the freeze
==================================================

The min_alloc run was extended by a first phase of seven destinations in
12- and 16-word allocations, and the single run by four PON frames of 40,
24 and 16-word allocations of its one destination. On the frozen RTL
(commit 5b75360 with the later bench) these phases left idle words while a
closed frame of the allocation's destination waited:

.. code-block:: text

   underflow: 3 idle words in frame 0 allocation 1 ... while up to 192 bytes had waited over 200 cycles
   fill: 4 idle words in allocation 2, positions 64..79 while the traffic manager held data

.. list-table:: Failing bench seeds of 1 to 20
   :header-rows: 1

   * - Run
     - Frozen RTL
     - Commit eec4ce5
   * - min_alloc
     - 19 of 20
     - 0 of 20
   * - single
     - 20 of 20
     - 0 of 20

The scheduler lost lengths that it already had or could have read in time.
A caught close of the current destination's second frame skipped the
length read but was kept only on a commit. A full lookahead dropped the
returns that the next allocation needed. The current destination's second
frame was read before the next allocation's, which a 12-word allocation
needs one cycle after it loads. The idle entry of an invalid map read and
committed destination 0's lengths. Commit eec4ce5 fixes all four, as a
change after the freeze with these failing runs as its reason.

The layout of commit eec4ce5 then went through the whole sign-off run with
``--record`` (18 minutes on 8 threads), which rewrote runs/signoff.csv.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 785 s
           fail rule/M4.S.2: 230 of 'Min. horizontal spacing between M4 : 40nm' ...
   OPEN  goals        fail bench_alloc_fill_pct: 99.99 (at least 100)
   SIGNOFF OPEN ds_mapper (not signed off): 26 passed; open: drc, goals
   figures: synth_cells=36771 cell_area_um2=6256.5 power_mw=59.851
            setup_slack_ns=0.13205 hold_slack_ns=0.013194

.. list-table:: Figures before and after
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - setup slack, worst
     - +97.6 ps
     - +132.1 ps
   * - hold slack, worst
     - +13.6 ps
     - +13.2 ps (scan_clk, FF)
   * - IR drop, worst rail
     - 0.63 % (r07)
     - 0.89 %
   * - synthesized cells
     - 36,628
     - 36,771
   * - mutants caught
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines / branches
     - 99.2 / 98.9 %
     - 99.2 / 98.9 %

The worst slack of each clock in the functional mode, in ps:

.. list-table:: Functional mode slack by clock (ps)
   :header-rows: 1

   * - Clock
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - clk_core
     - +132.0
     - +181.7
     - +208.4
     - +33.7
     - +20.3
     - +14.1
   * - clk_div2
     - +341.4
     - +461.9
     - +509.0
     - +45.6
     - +27.6
     - +14.8
   * - clk_div4
     - +510.4
     - +536.2
     - +551.5
     - +46.7
     - +27.7
     - +13.8
   * - pclk
     - +4245.6
     - +4394.9
     - +4475.3
     - +49.8
     - +29.7
     - +15.9

In shift mode scan_clk has +4279.9 ps of setup (SS) and +13.2 ps of hold
(FF). The project's own checks on the same layout:

.. code-block:: text

   slow   clk_core       1886          289.7           255.2      72.9  PASS
   slow   clk_div2       3891          258.4           251.5      11.7  PASS
   slow   clk_div4       3094          275.3           254.2      26.6  PASS
   slow   clk_core/clk_div2                 1617                42.3  PASS
   slow   clk_div2/clk_div4                  489                10.8  PASS
   slow   clk_core/clk_div4                   37                37.6  PASS
   PASS clock report: insertion, skew, crossings and east registers within limits
   PASS vt share: SLVT is 0.00% of functional instances, within 25.00%
   PASS memory-pin-spacing: block M4 keeps 40 nm from 3471 memory pin shapes ...
   PASS scan shift: every chain returned its pattern
   PASS reset xcheck: no checked output unknown after reset
   placed instances without fill                 44969      15858.0

Skew within clk_core rose to 72.9 ps against the limit of 80 ps, the
smallest margin among the clock figures. The global route left 7 tracks of
overflow, all on edges with free tracks, and the detailed route ended with
no violation. The mutant draw changed with the RTL: four mutants survive,
and the one of the lookahead replacement is now caught.
