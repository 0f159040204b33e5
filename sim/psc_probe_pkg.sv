// Macro write probe

package psc_probe;

  timeunit 1ns;
  timeprecision 1ps;

  // watched words and the times at which a macro captured them
  bit watched [logic [63:0]];
  realtime writes [logic [63:0]][$];

  function automatic void watch(logic [63:0] data);
    watched[data] = 1'b1;
  endfunction

  // Take the time here, so that it is in this package's unit whatever the
  // caller's timescale.
  function automatic void note_write(logic [63:0] data);
    if (watched.exists(data)) begin
      writes[data].push_back($realtime);
    end
  endfunction

endpackage
