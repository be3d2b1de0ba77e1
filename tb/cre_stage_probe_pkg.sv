// Staging write probe

package cre_stage_probe_pkg;

  // Times of the staging line writes, oldest first. A bench that reads them
  // sets active, and other benches of the same macro model record nothing.
  bit              active = 0;
  longint unsigned writes = 0;
  realtime         write_times[$];

  function automatic realtime now();
    return $realtime;
  endfunction

  // Count one line write. The low and high macros of a bank write on the same
  // edge, so a second call at the same time is the same line.
  function automatic void record_write();
    if (!active || (write_times.size() > 0 && write_times[$] == $realtime))
      return;
    writes++;
    write_times.push_back($realtime);
  endfunction

endpackage
