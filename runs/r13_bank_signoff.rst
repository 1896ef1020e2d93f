=======================================
Run r13: bank, every check but IR drop
=======================================

Run r13 rebuilt the bank from the floorplan with the fixes of run r12: a
buffer behind each ``scan_in`` port, clock leaf wires over 30 um buffered
after the tree, and M5 straps over the memories at half the core pitch.
It took 19 min 10 s on 4 threads, with no routing violation.

The signoff run (``build/signoff_runs/bank_r13``, 3 cores) passed every
check but two::

    FAIL  ir  fail drop/VDD: 0.97171 % (at most 0.6), 6.8 mV at g_macro[2].u_sram/u_macro
              fail drop/VSS: 1.0107 % (at most 0.6), 7.07 mV at g_macro[2].u_sram/u_macro
    FAIL  record  runs/signoff.csv has no row for tcf_bank

The worst drop sits at the memories' supply pins, all eight within 0.1 mV
of each other, while the standard cells stay within 0.3%. The added M5
straps did not lower it (0.88% in r12 with fewer straps and less cell
power), so the drop is in the memory pin rails and their vias to M5, which
the partition grid does not reach. It stays open.

=================================  =========  ========
Figure                             r12        r13
=================================  =========  ========
Setup slack at SS (signoff)        +56.3      +68.6
Hold slack (signoff)               -1.5       +8.4
Clock slew over 60 ps at TT        4 pins     0
Densest bin holding loop logic     67.9%      64.6%
Static drop VDD / VSS              0.85/0.88  0.97/1.01
Power at TT, mW                    62.0       62.1
Standard cells (with taps)         10,660     10,813
Standard cell area, um2            1,141.4    1,154.4
=================================  =========  ========

With 68.6 ps of setup slack at SS after hold repair, the loop keeps the
60 ps that the ECO's replace mux needs, and its densest bin is under 65%.
The clock report gives 255.2 ps of mean insertion at the registers with
68.7 ps of skew, and 265.3 ps at the memories. The scan shift simulation
passes on all four chains of the final netlist (156, 156, 156 and 154
flops). The RTL changed after this run only in how the slot select is
written for Icarus, which the rtl check proves equal.
