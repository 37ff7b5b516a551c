Read words merged in the channels
=================================

The first global routes overflowed by 60,000 to 73,000 tracks, two thirds of
it horizontal in the pin channels of the west column, where every bank's 64
read wires and 64 write wires run east to the channel's exit. A fetch reads
four consecutive words, which lie in four consecutive banks, so banks p and
p + 5 of one frame are never read in the same cycle. They now face each other
across one channel (0475711 in the line buffer and fetch, 307bc5b in the
floorplan), and gates after the two banks' output registers merge their words
into one, selected by the read enable delayed by two cycles. Function and
latency are unchanged, the testbench and the equivalence proof pass.

The merge did not reduce the overflow while the placer put the merge gates
next to the lane selection, since both words still ran to the channel's exit.
Holding the gates in the channel (6250ed2) moved the worst gcell from the west
column to the south leg but cut the overflow by less than 2%, and cost 1.2 ns
before the clock tree::

    Metal3          529264        371103           70.12%            10 /  0 / 31049
    Total          2986181       1496486           50.11%            15 / 14 / 71902
    timing: clk_pix WNS -1.220 ns TNS -175.48 ns failing endpoints 478

The worst path started at the select register of one pair, which reached 128
merge-gate inputs through a 1.6 ns buffer tree, and went on through the
smallest merge gate driving a 2.5 mm wire. Holding the write-buffer entries in
the channels as well, so that one refill word enters each channel, doubled the
overflow (139,826 tracks, 18% of the die over capacity), because the entries
took the room that the wires needed.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed clk_pix WNS (ns)
     - Global route overflow (tracks)
   * - before the merge (0475711 in the tree record)
     - 0.138
     - 66,309 to 73,059
   * - merge gates held in the channels
     - -1.220
     - 71,902
   * - entries and merge gates held
     - -0.537
     - 139,826
   * - merge gates placed freely, select per byte (9059082)
     - 0.065
     - not run

The gates are placed freely again (8386be1), and the select is registered in
both polarities once per byte (9059082), so no select net reaches more than
eight gates. The merge stays in the RTL because it halves the words that the
lane selection reads. The overflow is not solved by it and remains open.
