r04: bench, coverage and mutants on the RTL
===========================================

Sign-off's lock, design, bench, coverage and mutant checks on the RTL of
commit 03a2628, with the bench of that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench runs passing
     - 11 of 11, 10.9 s of simulation in all
   * - ``bench_pixel_rate_pct``
     - 100.005 (goal at least 95)
   * - ``bench_row_stall_cycles``
     - 0 (goal at most 0)
   * - RTL lines and branches covered
     - 100 % and 100 %
   * - mutants caught, all modules
     - 93.3 % (28 of 30, bar 85 %)
   * - mutants caught, control logic
     - 90 % (18 of 20, bar 70 %)

Four mutants survived. One held the clock gate of staging slot 7 open, so that
the slot loaded ``cfg_wdata`` in every cycle. The bench kept the last written
value on ``cfg_wdata`` between writes, so the slot never changed. AXI4-Lite
lets the data take any value while ``cfg_wvalid`` is low, so the bench now
drives random data there (commit following 03a2628). Run by hand on a copy of
the RTL with that gate held open, ``test=workload``, ``test=axi`` and
``test=runstop`` then fail at their first detection or read-back.

The other three change no output, so no test can catch them:

- ``column == 3'(b)`` stuck at 1 in the load of the gradient's row word (two
  draws, one as the condition). For the last byte the row word takes the
  current pixel directly at column 7, where the word is written, and at a short
  row end the bytes past the last pixel are never read, since the column is
  clamped to W - 1.
- ``px_valid && !px_flush`` stuck at 1 in the gradient's word write. The extra
  writes come in the flush row, after that word's read, into the macro that
  holds row H - 2, which no later row of the level reads and the next level
  overwrites before reading. Bubbles come only at beat boundaries, where the
  slot position already names the first column of the next word, at which no
  write is made.

These three rest on reading the RTL. The mutant check's own proof did not
settle them within its time, and they are not proved here either.
