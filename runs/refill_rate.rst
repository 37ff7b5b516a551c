Refill rate during a line
=========================

The plan gave 0.67 words per cycle as the lowest rate at which the block
takes a refill line during a pixel line, from a static scene whose window
moves by two words per block. That derivation left out the runs that are
clamped at column 0. With an offset to the left, the first blocks of a line
read the same words, the window stands still at the start of the line, and
the refill line, which opens two cycles after block 0's first read, waits
behind the words that it parked there.

Two sets of measurements stood against the figure. A testbench run with
eight candidates, a static field and HEIGHT 24 took words 2 to 255 of each
line during pixel lines at 0.68 words per cycle, and at 0.684 with different
current and previous vectors. Its vectors had no offset to the left. RTL
simulation runs outside the project's testbench, with eight candidates,
settings at reset except HEIGHT 24, a static scene and 2,000 cycles of
blanking, measured the lowest rate over every vertical offset for each
horizontal offset of the next frame. Neither run is part of the testbench,
and neither was repeated for this record.

``scripts/refill_rate.py`` follows the port buffer, the write-buffer entries
and the bank reads of the RTL cycle by cycle for a static scene, and takes
the lowest rate over the five alignments of the refill line's banks against
the fetched line's. It gives the measured figure in every row:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Horizontal offset (pixels)
     - Measured (words per cycle)
     - ``refill_rate.py``
     - Cycles for words 2 to 255
   * - +2 to +32
     - 0.669
     - 0.669
     - 378
   * - −2 to +1
     - 0.657
     - 0.657
     - 385
   * - −6 to −3
     - 0.655
     - 0.655
     - 386
   * - −10 to −7
     - 0.644
     - 0.644
     - 393
   * - −14 to −11
     - 0.642
     - 0.642
     - 394
   * - −18 to −15
     - 0.631
     - 0.631
     - 401
   * - −22 to −19
     - 0.629
     - 0.629
     - 402
   * - −26 to −23
     - 0.619
     - 0.619
     - 409
   * - −30 to −27
     - 0.617
     - 0.617
     - 410
   * - −32 and −31
     - 0.607
     - 0.607
     - 417

At −32 pixels the runs of blocks 0 to 4 start at word 0, and in the worst
alignment the refill line's words 10 and 11 wait until the window leaves the
banks of words 0 and 1 at blocks 6 and 7. The plan (section Refill
bandwidth) now derives this case, and it and the integration notes (section
Neighbours) give the lowest rate as 0.607 words per cycle, 2.4 times the need
of 0.25.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Document
     - Before
     - After
   * - plan, lowest rate during a line
     - 0.67 (2.7 times the need)
     - 0.607 (2.4 times the need)
   * - integration notes, lowest rate during a line
     - 0.67
     - 0.607

No line underran in the measurements. The testbench still does not measure
the refill rate (verification notes, section Refill unit), and the script is
a model of the RTL, not a check of it. It covers the static scene only. Its
claim that other scenes drain the entries sooner rests on the plan's
argument, not on a run.
