// Protocol model counterexamples

    // Each counterexample of the protocol models is replayed here as a directed case, named after its trace
    static task run_model_cases();
      note("protocol model counterexamples: none recorded");
    endtask
