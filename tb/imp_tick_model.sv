// ============================================================================
// imp_tick_model.sv
// Slot tick reference model of each engine
// ============================================================================

`timescale 1ns / 1ps

package imp_tick_model_pkg;

  import imp_tb_pkg::*;

  // Ticks of one engine. The tick count advances on every core edge with
  // CTRL[0] set and holds otherwise, so tick n falls on enabled edge 22n after
  // a core reset. A CTRL write takes effect on one core edge between the
  // address phase and the end of its transfer, which bounds the enabled edges.
  class imp_tick_model;
    bit      enabled;
    longint  done_low;
    longint  done_high;
    longint  enable_first;
    longint  enable_last;
    realtime enable_time;
    longint  lost_cleared;

    function new();
      restart();
    endfunction

    // Core reset: tick count, held tick, EVENT[4] and CNT_TICKS_LOST all 0
    function void restart();
      enabled      = 1'b0;
      done_low     = 0;
      done_high    = 0;
      enable_first = 0;
      enable_last  = 0;
      enable_time  = 0.0;
      lost_cleared = 0;
    endfunction

    // CTRL[0] = value taken on an edge after `first` and at or before `last`
    function void set_enable(bit value, longint first, longint last, realtime first_time);
      if (value == enabled) begin
        return;
      end
      if (value) begin
        enable_first = first;
        enable_last  = last;
        enable_time  = first_time;
      end else begin
        done_low  += (first > enable_last) ? first - enable_last : 0;
        done_high += last - enable_first;
      end
      enabled = value;
    endfunction

    // Ticks counted by a sample taken on an edge after `first` and at or before `last`
    function void ticks(longint first, longint last, output longint low, output longint high);
      longint edges_low;
      longint edges_high;
      edges_low  = done_low;
      edges_high = done_high;
      if (enabled) begin
        edges_low  += (first > enable_last) ? first - enable_last : 0;
        edges_high += last - enable_first;
      end
      low  = edges_low / SLOT_CYCLES;
      high = edges_high / SLOT_CYCLES;
    endfunction

    // Position of a time in the tick count, 0.0 up to 22.0, from the earliest enable edge
    function real phase(realtime at, real core_period);
      real cycles;
      cycles = (at - enable_time) / core_period;
      return cycles - real'(SLOT_CYCLES) * $floor(cycles / real'(SLOT_CYCLES));
    endfunction
  endclass

endpackage
