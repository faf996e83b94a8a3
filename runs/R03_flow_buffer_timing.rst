..
   ===========================================================================
   R03_flow_buffer_timing.rst
   Registered bank writes and reads in the flow buffer
   ===========================================================================

=================================
R03 Flow buffer timing
=================================

A whole-design synthesis at two engines (the layout estimate at SS, 640 ps)
put the flow buffer's paths at the top of the list.

.. code-block:: text

   rd_flow -> bank select -> side macro ce_in/we_in          slack -167 ps
   response_bank -> parity and lap check -> event_unit_error  slack -163 ps
   queue_read_pointer -> queue head mux -> parity -> wd_in    slack -121 ps
   look_flow -> 64:1 pointer mux -> look_head                 slack -116 ps

The read request reached the macro pins through the bank computation and the
write arbitration in one cycle, and the parity was built after the queue's
output mux. The fix registers the unit in front of the banks with its entry,
bank, row, lap and parity, registers the read request with its bank worked
out, and checks parity on registered read data.

=====================================  ========  =======
Path                                   Before    After
=====================================  ========  =======
queue head to side macro data          -121 ps   +6.4 ps
tail to write full decision            -119 ps   +6.4 ps
free to head pointer                   -119 ps   +3.8 ps
lookup to look_head                    -116 ps   +2.4 ps
reset to rd_ready                      -90 ps    +12.1 ps
=====================================  ========  =======

The read response now comes three cycles after acceptance, and a unit reaches
its bank on edge 7 (edge 8 on engine 1), within the eight-cycle rule. Cells
rose from 85,178 to 89,540. The whole-design worst path moved to the
transcoder (-124 ps) and the frame builder (-114 ps) in this estimate, which
the placed timing of R02 does not show once placement repair has run.
