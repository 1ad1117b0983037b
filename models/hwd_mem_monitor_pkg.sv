// ============================================================================
// hwd_mem_monitor_pkg.sv  Access log kept by the macro models
// ============================================================================

package hwd_mem_monitor_pkg;

  // one record per macro access
  typedef struct {
    string           instance_name;
    bit              write;
    int unsigned     address;
    longint unsigned time_ps;
  } access_t;

  bit      enable = 1'b0;
  access_t accesses[$];

  // The models call this at the clock edge that samples the access, so the
  // testbench can time launches without looking inside the design.
  function automatic void note(string instance_name, bit write, int unsigned address, longint unsigned time_ps);
    if (enable)
      accesses.push_back('{instance_name, write, address, time_ps});
  endfunction

endpackage
