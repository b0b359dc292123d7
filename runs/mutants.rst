Mutant survivors
================

The clean-checkout CI run of af40ac3 drew 30 mutants over all modules and 20 more in control logic (``signoff run --only lock,design,bench,mutants``, the default seed). The bench caught 27 of the 30 (90%, bar 85%) and 17 of the 20 (85%, bar 70%). One more was proved equivalent and one set aside by the command. Six survived. Each was read against the bench, and no short run within the bench's 40 s can reach it. They stay listed here.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run catches it
   * - 4
     - ``capture_writer`` ``sram_valid`` loses its reset
     - The register reloads on the first clock edge, and the clocks run during every reset, so its value after a reset is the same with or without it.
   * - 99
     - ``capture_writer`` ``read_valid`` loses its reset
     - As for mutant 4.
   * - 9
     - replay FIFO ``write_active`` stuck at 1
     - It blocks pushes only while the write side is in its own reset, when the replay engine that pushes is in reset too.
   * - 23
     - ``replay_engine`` ``grant_last_known[6]`` stuck at 1
     - It shows only when reads catch up with requests inside a frame that crosses a 2,048-entry pointer boundary, which needs frames of about 1,700 entries and seven replayed frames.
   * - 90
     - the clock gate of grant 7's last pointer always enabled by a request
     - It needs sixteen frames taken and none read.
   * - 92
     - the correlator clock enabled through the settling phase
     - It only clocks the correlators for longer, which saves no power and changes no output.
