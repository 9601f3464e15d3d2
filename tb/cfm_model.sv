package cfm_model_pkg;

  // FIELD ACCESS

  typedef bit [63:0] record_t;
  typedef bit [255:0] node_word_t;
  typedef bit [93:0] context_t;

  localparam int CAUSE_PASS = 0;
  localparam int CAUSE_TASK_INVALID = 1;
  localparam int CAUSE_KIND_RESERVED = 2;
  localparam int CAUSE_SOURCE_RANGE = 3;
  localparam int CAUSE_NO_SUCCESSOR = 4;
  localparam int CAUSE_STACK_OVERFLOW = 5;
  localparam int CAUSE_STACK_UNDERFLOW = 6;
  localparam int CAUSE_RETURN_TARGET = 7;
  localparam int CAUSE_TASK_BUSY = 8;

  function automatic record_t make_record(bit [5:0] task_id, bit [1:0] kind, bit [27:0] target, bit [27:0] source);
    return {task_id, kind, target, source};
  endfunction

  function automatic bit [27:0] rec_source(record_t rec);
    return rec[27:0];
  endfunction

  function automatic bit [27:0] rec_target(record_t rec);
    return rec[55:28];
  endfunction

  function automatic bit [1:0] rec_kind(record_t rec);
    return rec[57:56];
  endfunction

  function automatic bit [5:0] rec_task(record_t rec);
    return rec[63:58];
  endfunction

  function automatic bit [40:0] make_successor(bit valid, bit [1:0] kind, bit [27:0] target, bit [9:0] next_node);
    return {next_node, target, kind, valid};
  endfunction

  function automatic node_word_t make_node(bit [27:0] start_addr, bit [27:0] end_addr,
                                           bit [40:0] succ0, bit [40:0] succ1,
                                           bit [40:0] succ2, bit [40:0] succ3,
                                           bit [9:0] return_node);
    node_word_t word;
    word = '0;
    word[27:0] = start_addr;
    word[55:28] = end_addr;
    word[96:56] = succ0;
    word[137:97] = succ1;
    word[178:138] = succ2;
    word[219:179] = succ3;
    word[229:220] = return_node;
    return word;
  endfunction

  function automatic bit [27:0] node_start(node_word_t word);
    return word[27:0];
  endfunction

  function automatic bit [27:0] node_end(node_word_t word);
    return word[55:28];
  endfunction

  function automatic bit [40:0] node_successor(node_word_t word, int k);
    return word[56 + 41 * k +: 41];
  endfunction

  function automatic bit [9:0] node_return(node_word_t word);
    return word[229:220];
  endfunction

  function automatic bit [9:0] ctx_entry(context_t ctx, int i);
    return ctx[10 * i +: 10];
  endfunction

  function automatic int ctx_depth(context_t ctx);
    return int'(ctx[83:80]);
  endfunction

  function automatic bit [9:0] ctx_pointer(context_t ctx);
    return ctx[93:84];
  endfunction

  function automatic context_t make_context(bit [9:0] pointer, int depth, bit [79:0] stack);
    context_t ctx;
    ctx = '0;
    ctx[79:0] = stack;
    ctx[83:80] = depth[3:0];
    ctx[93:84] = pointer;
    return ctx;
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      0: return "pass";
      1: return "task_invalid";
      2: return "kind_reserved";
      3: return "source_range";
      4: return "no_successor";
      5: return "stack_overflow";
      6: return "stack_underflow";
      7: return "return_target";
      8: return "task_busy";
      default: return "bad_cause";
    endcase
  endfunction

  // VERDICT

  typedef struct packed {
    bit dropped;          // taken without a check
    bit unknown;          // the model cannot tell (a bench error)
    bit switched;         // the record was a task switch
    bit waited;           // the switch waited for another core
    bit [3:0] cause;      // 0 pass
    bit [2:0] core;
    bit [5:0] task_id;
    bit [27:0] source;
  } verdict_t;

  // MODEL

  class cfm_model;
    node_word_t program_word [1024];
    bit program_known [1024];

    context_t saved [64];
    bit saved_known [64];
    bit task_valid [64];

    context_t live [8];
    bit has_task [8];
    bit [5:0] current [8];
    bit faulted [8];
    bit handed_over [8];      // current task already taken by another core under the wait rule

    bit enabled;
    string last_note;

    function new();
      checker_reset();
    endfunction

    // Banks, store and task state lose their contents, as at a wake.
    function void checker_reset();
      for (int n = 0; n < 1024; n++) begin
        program_known[n] = 0;
        program_word[n] = '0;
      end
      for (int t = 0; t < 64; t++) begin
        saved[t] = '0;
        saved_known[t] = 0;
        task_valid[t] = 0;
      end
      for (int c = 0; c < 8; c++) begin
        live[c] = '0;
        has_task[c] = 0;
        current[c] = '0;
        faulted[c] = 0;
        handed_over[c] = 0;
      end
      enabled = 0;
    endfunction

    function void prog_write(int node, node_word_t word);
      program_word[node] = word;
      program_known[node] = 1;
    endfunction

    function bit task_on_armed_core(bit [5:0] task_id);
      for (int c = 0; c < 8; c++) begin
        if (has_task[c] && current[c] == task_id && !faulted[c]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Returns 1 when the write is accepted (OKAY), 0 for SLVERR.
    function bit ctx_write(bit [5:0] task_id, context_t ctx);
      if (task_on_armed_core(task_id)) begin
        return 0;
      end
      saved[task_id] = ctx;
      saved_known[task_id] = 1;
      task_valid[task_id] = 1;
      return 1;
    endfunction

    // A core that drops its task without a switch leaves the task's saved
    // state open, so the bench must rewrite it before the task runs again.
    function void drop_current(int c);
      if (has_task[c] && !handed_over[c]) begin
        saved_known[current[c]] = 0;
      end
      has_task[c] = 0;
      handed_over[c] = 0;
    endfunction

    function void rearm(int c);
      drop_current(c);
      faulted[c] = 0;
    endfunction

    function void set_enabled(bit value);
      if (value && !enabled) begin
        for (int c = 0; c < 8; c++) begin
          drop_current(c);
          faulted[c] = 0;
        end
      end
      if (!value) begin
        for (int c = 0; c < 8; c++) begin
          drop_current(c);
        end
      end
      enabled = value;
    endfunction

    // Park after the drain: every live context is written back.
    function void park_write_back();
      for (int c = 0; c < 8; c++) begin
        if (has_task[c] && !handed_over[c]) begin
          if (faulted[c]) begin
            saved_known[current[c]] = 0;
          end else begin
            saved[current[c]] = live[c];
          end
        end
        has_task[c] = 0;
        handed_over[c] = 0;
      end
    endfunction

    // State a record of this task on this core would be checked against. A
    // task current on another armed core is taken up from that core.
    function context_t view(int c, bit [5:0] task_id);
      int other;
      if (has_task[c] && current[c] == task_id) begin
        return live[c];
      end
      other = busy_core(c, task_id);
      if (other >= 0) begin
        return live[other];
      end
      return saved[task_id];
    endfunction

    function bit view_known(int c, bit [5:0] task_id);
      if (has_task[c] && current[c] == task_id) begin
        return !handed_over[c];
      end
      if (busy_core(c, task_id) >= 0) begin
        return task_valid[task_id];
      end
      return saved_known[task_id] && task_valid[task_id];
    endfunction

    // Saved states are open after checking stopped in mid-traffic.
    function void forget_contexts();
      for (int t = 0; t < 64; t++) begin
        saved_known[t] = 0;
      end
    endfunction

    function int busy_core(int c, bit [5:0] task_id);
      for (int a = 0; a < 8; a++) begin
        if (a != c && has_task[a] && current[a] == task_id && !faulted[a] && !handed_over[a]) begin
          return a;
        end
      end
      return -1;
    endfunction

    // One record on core c. With wait_resolves set, a switch to a task that
    // is current on another armed core is taken to go ahead once that core
    // switches away; without it the wait runs out (cause 8).
    function verdict_t decide(int c, record_t rec, bit wait_resolves = 0);
      verdict_t v;
      bit [5:0] task_id;
      bit [1:0] kind;
      bit [27:0] source;
      bit [27:0] target;
      node_word_t node;
      context_t state;
      int depth;
      int other;
      int match;
      bit [9:0] popped;

      task_id = rec_task(rec);
      kind = rec_kind(rec);
      source = rec_source(rec);
      target = rec_target(rec);
      v = '0;
      v.core = c[2:0];
      v.task_id = task_id;
      v.source = source;
      last_note = "";

      if (!enabled || faulted[c]) begin
        v.dropped = 1;
        return v;
      end

      // Task switch. The old task is saved even when the switch faults.
      if (!has_task[c] || current[c] != task_id) begin
        v.switched = 1;
        if (has_task[c] && !handed_over[c]) begin
          saved[current[c]] = live[c];
        end
        other = busy_core(c, task_id);
        if (other >= 0) begin
          v.waited = 1;
          if (!wait_resolves) begin
            has_task[c] = 0;
            handed_over[c] = 0;
            faulted[c] = 1;
            v.cause = CAUSE_TASK_BUSY;
            return v;
          end
          saved[task_id] = live[other];
          saved_known[task_id] = 1;
          handed_over[other] = 1;
        end
        handed_over[c] = 0;
        has_task[c] = 1;
        current[c] = task_id;
        live[c] = saved[task_id];
        if (!task_valid[task_id]) begin
          return fail(c, v, CAUSE_TASK_INVALID);
        end
        if (!saved_known[task_id]) begin
          v.unknown = 1;
          last_note = $sformatf("task %0d switched in with an unknown saved state", task_id);
          return v;
        end
      end else if (handed_over[c]) begin
        v.unknown = 1;
        last_note = $sformatf("task %0d used on core %0d after it moved", task_id, c);
        return v;
      end else if (!task_valid[task_id]) begin
        return fail(c, v, CAUSE_TASK_INVALID);
      end

      if (kind == 2'd3) begin
        return fail(c, v, CAUSE_KIND_RESERVED);
      end

      state = live[c];
      depth = ctx_depth(state);
      if (!program_known[ctx_pointer(state)]) begin
        v.unknown = 1;
        last_note = $sformatf("node %0d not loaded", ctx_pointer(state));
        return v;
      end
      node = program_word[ctx_pointer(state)];

      if (source < node_start(node) || source > node_end(node)) begin
        return fail(c, v, CAUSE_SOURCE_RANGE);
      end

      match = -1;
      if (kind == 2'd0 || kind == 2'd1) begin
        for (int k = 3; k >= 0; k--) begin
          bit [40:0] succ;
          succ = node_successor(node, k);
          if (succ[0] && succ[2:1] == kind && succ[30:3] == target) begin
            match = k;
          end
        end
        if (match < 0) begin
          return fail(c, v, CAUSE_NO_SUCCESSOR);
        end
      end

      if (kind == 2'd1 && depth == 8) begin
        return fail(c, v, CAUSE_STACK_OVERFLOW);
      end
      if (kind == 2'd2 && depth == 0) begin
        return fail(c, v, CAUSE_STACK_UNDERFLOW);
      end

      case (kind)
        2'd0: begin
          state[93:84] = node_successor(node, match)[40:31];
        end
        2'd1: begin
          state[10 * depth +: 10] = node_return(node);
          state[83:80] = 4'(depth + 1);
          state[93:84] = node_successor(node, match)[40:31];
        end
        default: begin
          popped = ctx_entry(state, depth - 1);
          state[83:80] = 4'(depth - 1);
          state[93:84] = popped;
          live[c] = state;
          if (!program_known[popped]) begin
            v.unknown = 1;
            last_note = $sformatf("popped node %0d not loaded", popped);
            return v;
          end
          if (node_start(program_word[popped]) != target) begin
            return fail(c, v, CAUSE_RETURN_TARGET);
          end
        end
      endcase
      live[c] = state;
      return v;
    endfunction

    function verdict_t fail(int c, verdict_t v, int cause);
      v.cause = cause[3:0];
      faulted[c] = 1;
      return v;
    endfunction
  endclass

endpackage
