// ============================================================================
// tce_sim_pkg.sv
// Simulation controls shared by benches and models
// ============================================================================
package tce_sim_pkg;

  // Hierarchical name suffix of the macro whose reads are corrupted
  string corrupt_macro = "";

  // Instance name without escapes or spaces, as netlists print it differently
  function automatic string plain_name(input string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        result = {result, name.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit name_matches(input string name, input string suffix);
    if (suffix.len() == 0 || suffix.len() > name.len()) begin
      return 1'b0;
    end
    return name.substr(name.len() - suffix.len(), name.len() - 1) == suffix;
  endfunction

endpackage
