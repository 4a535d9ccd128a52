Partition size and STAGE_DEPTH
==============================

The first synthesis of the full partition gave about 41,600 cells at STAGE_DEPTH 2, against a plan
of about 17,000. Counted with the hierarchy kept, two units held most of it:

.. code-block:: text

   line_status       14,745 cells   48 per-member subtract, modulus and saturate units
   write_assembler   11,205 cells   per-member enable muxes, 4 x 4 x 42-bit write queues
   vcatrx_line       41,628 cells   5,769 registers

The status arithmetic was rebuilt on the split of the 24-bit position modulus into 585 x 16,384:
a difference inside the +-4,096-byte window is exact from the low 14 bits, and the high part is
compared with one of three values shared by all members. Commit words became the write word less
a small count of queued words, four lane-slice units now serve their members in turn, and wide
banks (positions, assembly words, queue entries, staging) are clock-gated, since an IHP flop
without an enable pin costs a mux per bit otherwise. The status latency grew from 3 to 6 cycles,
inside the scheduler's wait.

.. list-table::
   :header-rows: 1

   * - STAGE_DEPTH
     - first synthesis (cells)
     - after the rework (cells)
     - registers after
   * - 1
     - 40,203
     - 22,337
     - 5,100
   * - 2
     - 41,581
     - 22,926
     - 5,612
   * - 3
     - 42,394
     - 23,364
     - 6,125

The counts come from the synthesis script at the slow corner with registers kept (the second
column after the status fault stage was registered). Depth 1 is nearest the planned 17,000 cells
and was chosen. Every depth carries 12.00 bytes a cycle into the destuffer in the workload run of
the testbench, so the choice costs no rate. The remaining excess over the plan is mostly
registers fixed by the function (staging, write queues, the line FIFO, assembly words and
positions, about 5,100 at depth 1) and the per-member state muxed into each lane slice. The
partition stays open against the planned size.
