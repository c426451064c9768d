package hnsf_sram_fault_pkg;

  // bit flips: the model whose instance path ends with flip_path XORs flip_mask into
  // word flip_addr at its next clock edge, then clears flip_request
  bit flip_request = 1'b0;
  string flip_path = "";
  int flip_addr = 0;
  logic [255:0] flip_mask = '0;

  // stuck bit: every read of the model whose path ends with stuck_path returns bit
  // stuck_bit at stuck_value while stuck_enable is set
  bit stuck_enable = 1'b0;
  string stuck_path = "";
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // write-first output: while write_through is set, every model also drives the written
  // word on its output in a write cycle, which a design must never take for read data
  bit write_through = 1'b0;

  // every model instance adds its own path at time zero, so that a bench can find the
  // instances of a design whose names it does not know
  string model_paths[$];

  function automatic bit path_match(string path, string suffix);
    if (suffix.len() == 0 || suffix.len() > path.len())
      return 1'b0;
    return path.substr(path.len() - suffix.len(), path.len() - 1) == suffix;
  endfunction

endpackage
