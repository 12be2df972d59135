// Coverage dump at the end of a run

// The top-level testbench has its own main and never writes the coverage
// counters, which die with its model. This module is bound into the top
// level so that the model's final call writes them first.
module coverage_dump;

    import "DPI-C" function void coverage_dump_write();

    final coverage_dump_write();

endmodule

bind flow_monitor_top coverage_dump coverage_dump_instance ();
