package sram_faults;

  // memory k of lane n is entry 4 * n + k, as in BIST_RESULT
  localparam int MEMORIES = 16;

  bit present [MEMORIES] = '{default: 1'b0};
  bit armed [MEMORIES] = '{default: 1'b0};
  bit [7:0] address [MEMORIES] = '{default: 8'd0};
  int data_bit [MEMORIES] = '{default: 0};
  bit stuck_value [MEMORIES] = '{default: 1'b0};
  bit [1:0] read_ports [MEMORIES] = '{default: 2'b11};
  int hits [MEMORIES] = '{default: 0};

  function automatic bit path_has(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  // the entry of a model instance, or -1 for a memory outside the lanes
  function automatic int entry_of(input string path);
    string names [4] = '{"u_cw0", "u_cw1", "u_state", "u_mag"};
    int lane = -1;
    int memory = -1;
    for (int n = 0; n < 4; n++)
      if (path_has(path, $sformatf("u_lane%0d", n)))
        lane = n;
    for (int k = 0; k < 4; k++)
      if (path_has(path, names[k]))
        memory = k;
    // a lane simulated alone is lane 0
    if (memory >= 0 && lane < 0)
      lane = 0;
    if (lane < 0 || memory < 0)
      return -1;
    return 4 * lane + memory;
  endfunction

endpackage
