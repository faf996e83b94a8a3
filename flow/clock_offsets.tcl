# ==============================================================================
# clock_offsets.tcl
# Scheduled clock offsets of the core clock
# ==============================================================================

# Each offset is the clock arrival of a group against the mean arrival at the
# core clock's registers, at the slow corner, in ps; a negative one clocks
# the group early. Cells are found by name pattern. Hold cost is the hold
# repair that the offset adds, or saves where negative, at the rate of about
# 140 um2 for 10 ps of late clock on every macro (design review, AR-9).

# group            cells                                   offset  reason  hold cost
set clock_offsets {
  {unit_banks      {*.u_bank.g_256x256.u_macro}            -30
   {read data to the frame builder's unit registers gains what the write address and data lose, which have the larger margin}
   {-140 um2: the 50 ps hold of the inputs is met earlier}}
  {side_words      {*.u_side.g_256x34.u_macro}             -30
   {read with its bank, so parity and lap checks see both words at once}
   {-140 um2}}
  {calendars       {*.u_calendar.g_256x32.u_macro}         -30
   {slot word read to the share comparison, which ends in the issue decision}
   {-20 um2}}
  {rate_tables     {*.u_rate.g_128x64.u_macro}             -30
   {rate word read to the sigma-delta adder}
   {-20 um2}}
  {slot_files      {*.u_transcoder.g_slot*.u_macro}        -50
   {in the band beside the engine gate, the earliest group; the payload read gains what the flow address from the fill count loop can spare}
   {-280 um2}}
  {egress_contexts {*.u_context.u_macro}                   -30
   {context read to the data count and offset arithmetic, whose write back from the issue registers has the larger margin}
   {-40 um2}}
}
