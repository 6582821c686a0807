package memory_fault_pkg;

  // a fault that the bench plants in one SRAM model: a cell stuck at a value, or a coupling
  // fault in which a write that raises a bit of the aggressor word also sets that bit of the victim
  typedef enum int {NO_FAULT, STUCK_AT, COUPLED} fault_kind_t;

  fault_kind_t kind = NO_FAULT;
  int words = 0;
  int target = 0;
  int victim = 0;
  int aggressor = 0;
  int bit_index = 0;
  bit value = 1'b0;

  // models of one depth are numbered in the order they start, which names no instance path, so
  // the same bench serves the RTL and the netlists
  int enrolled[int];

  function automatic int enrol(input int depth);
    int number;
    number = enrolled.exists(depth) ? enrolled[depth] : 0;
    enrolled[depth] = number + 1;
    return number;
  endfunction

endpackage
