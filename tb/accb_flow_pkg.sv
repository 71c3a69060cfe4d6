// ============================================================================
// accb_flow_pkg.sv : cycle model of the row flow and merges
// ============================================================================

package accb_flow_pkg;

  localparam int ROWS             = 32;
  localparam int SLOTS            = 4;
  localparam int TOP_CLASS        = 12;
  localparam int MERGE_LOSS_LIMIT = 16;

  // Kinds of an operation in a lane, S1 or a bank stage
  typedef enum int {NONE, UPDATE, MARKER, INJECT, FOLD} kind_t;

  typedef struct {
    kind_t  kind;
    int     row;
    int     slot;
    longint accepted;
  } op_t;

  typedef struct {
    bit     valid;
    int     row;
    int     cls;
    bit     last;
    longint accepted;
  } port_t;

  // One forced cycle, with what it met
  typedef struct {
    longint cycle;
    op_t    held;
    kind_t  previous;
    int     previous_row;
    kind_t  granted;
    bit     stall;
  } forced_t;

  // One merge grant: its wait, the losses before it and whether forced
  typedef struct {
    longint cycle;
    kind_t  kind;
    int     wait_cycles;
    int     losses;
    bit     forced;
  } grant_t;

  // The model steps once per core cycle, register by register, through the
  // top's port register, tile sequencer and the lane in front of a bank, and
  // the bank's S1, skid entry, arbiter and merge request sequencer. One bank
  // stands for all four, since every bank takes the same operations and
  // folds the same rows. The drain is not modelled: the bench reports the
  // cycle of each tile's last result transfer, and drain_end follows it.
  class flow_model;

    bit     eco;
    longint cycle;

    // Top
    bit     arr_ready;
    port_t  port;
    op_t    head;
    op_t    skid;
    int     tile_class;
    int     fold_base;
    bit     fold_req;
    bit     fold_armed;
    bit     fold_done_reg;
    bit     fold_hold;
    bit     tile_ended;
    bit     marker_pending;
    bit     drain_end;
    longint last_transfer;

    // Bank
    bit     in_ready;
    op_t    s1;
    op_t    bank_skid;
    int     merge_losses;
    bit     fold_req_q;
    bit     fold_hold_q;
    int     read_row;
    int     inject_row;
    bit     read_recent;
    int     written_rows;
    bit     fold_done;
    kind_t  stages [0:3];
    int     stage_rows [0:3];

    // Measurements
    int      inject_wait;
    int      read_wait;
    int      merge_wait_max;
    int      loss_streak;
    int      granted_after [0:MERGE_LOSS_LIMIT];
    int      write_edge_max;
    int      bank_skid_loads;
    int      lane_skid_loads;
    forced_t forced [$];
    grant_t  grants [$];
    kind_t   last_granted;
    int      last_granted_row;

    function new(bit eco_revision);
      eco = eco_revision;
      reset();
    endfunction

    function automatic op_t empty_op();
      op_t op;
      op.kind     = NONE;
      op.row      = 0;
      op.slot     = 0;
      op.accepted = 0;
      return op;
    endfunction

    // Registers as the core reset leaves them; the measurements carry on
    function automatic void reset();
      cycle          = 0;
      arr_ready      = 1'b0;
      port.valid     = 1'b0;
      head           = empty_op();
      skid           = empty_op();
      tile_class     = 0;
      fold_base      = 0;
      fold_req       = 1'b0;
      fold_armed     = 1'b0;
      fold_done_reg  = 1'b0;
      fold_hold      = 1'b0;
      tile_ended     = 1'b0;
      marker_pending = 1'b0;
      drain_end      = 1'b0;
      last_transfer  = -1;
      in_ready       = 1'b0;
      s1             = empty_op();
      bank_skid      = empty_op();
      merge_losses   = 0;
      fold_req_q     = 1'b0;
      fold_hold_q    = 1'b0;
      read_row       = 0;
      inject_row     = 0;
      read_recent    = 1'b0;
      written_rows   = 0;
      fold_done      = 1'b0;
      inject_wait    = 0;
      read_wait      = 0;
      loss_streak    = 0;
      last_granted   = NONE;
      last_granted_row = 0;
      for (int i = 0; i < 4; i++) begin
        stages[i]     = NONE;
        stage_rows[i] = 0;
      end
    endfunction

    function automatic void clear_figures();
      merge_wait_max  = 0;
      write_edge_max  = 0;
      bank_skid_loads = 0;
      lane_skid_loads = 0;
      forced.delete();
      grants.delete();
      for (int i = 0; i <= MERGE_LOSS_LIMIT; i++) begin
        granted_after[i] = 0;
      end
    endfunction

    // The merge count that the next cycle starts with is 16
    function automatic bit forced_next();
      return eco && merge_losses == MERGE_LOSS_LIMIT;
    endfunction

    // offered: the row that the array holds in this cycle, if any
    function automatic bit step(port_t offered);
      bit    inject_request;
      bit    read_request;
      kind_t request;
      int    request_row;
      int    outstanding;
      bit    forced_now;
      bit    grant_s1;
      bit    grant_merge;
      bit    lost;
      int    losses_next;
      bit    bank_transfer;
      bit    s1_free;
      op_t   s1_next;
      op_t   bank_skid_next;
      bit    in_ready_next;
      bit    lanes_free;
      bit    port_take;
      bit    drop;
      bit    raise_class;
      bit    class_is_next;
      bit    row_enq;
      bit    marker_enq;
      op_t   enq_op;
      bit    leave;
      op_t   head_next;
      op_t   skid_next;
      bit    fold_complete;
      int    tile_class_next;
      int    fold_base_next;
      bit    pending;
      bit    fold_pending_next;
      bit    stall_next;
      bit    port_last_taken;
      bit    tile_ended_next;
      bit    transfer;
      port_t port_next;
      bit    port_row_valid;
      int    port_row_next;
      bit    port_last_next;
      bit    port_block_next;
      bit    last_result;
      bit    inject_granted;
      bit    read_granted;
      bit    fold_done_now;
      kind_t granted;
      int    granted_row;
      int    inject_wait_before;
      int    read_wait_before;

      // Merge requests, the injection ranking above the fold read
      outstanding    = read_row - inject_row;
      inject_request = fold_req_q && outstanding != 0 && !(read_recent && outstanding == 1);
      read_request   = fold_req_q && read_row != ROWS && (outstanding == 0 || (fold_hold_q && outstanding == 1));
      request        = inject_request ? INJECT : (read_request ? FOLD : NONE);
      request_row    = inject_request ? inject_row : read_row;

      // Bank arbiter
      forced_now  = eco && merge_losses == MERGE_LOSS_LIMIT;
      grant_s1    = s1.kind != NONE && !forced_now;
      grant_merge = request != NONE && (s1.kind == NONE || forced_now);
      lost        = request != NONE && !grant_merge;
      if (!lost) begin
        losses_next = 0;
      end else if (forced_now) begin
        losses_next = merge_losses;
      end else begin
        losses_next = merge_losses + 1;
      end

      // S1 and the bank's skid entry
      bank_transfer = head.kind != NONE && in_ready;
      s1_free       = s1.kind == NONE || grant_s1;
      if (s1_free) begin
        s1_next        = (bank_skid.kind != NONE) ? bank_skid : (bank_transfer ? head : empty_op());
        bank_skid_next = empty_op();
      end else begin
        s1_next        = s1;
        bank_skid_next = (bank_skid.kind != NONE) ? bank_skid : (bank_transfer ? head : empty_op());
      end
      in_ready_next = bank_skid_next.kind == NONE && !(eco && losses_next == MERGE_LOSS_LIMIT);

      // Tile sequencer: row take and drop rules
      lanes_free  = skid.kind == NONE;
      port_take   = port.valid && lanes_free && !fold_hold && !tile_ended;
      drop        = 1'b0;
      raise_class = 1'b0;
      if (port.valid) begin
        class_is_next = port.cls == tile_class + 1;
        drop = port.cls < tile_class || port.cls > tile_class + 1 || port.cls > TOP_CLASS
               || (class_is_next && (port.row != 0 || fold_req));
        raise_class = port_take && !drop && class_is_next;
      end
      row_enq    = port_take && !drop;
      marker_enq = marker_pending && lanes_free;
      enq_op     = empty_op();
      if (row_enq) begin
        enq_op.kind     = UPDATE;
        enq_op.row      = port.row;
        enq_op.slot     = port.cls % SLOTS;
        enq_op.accepted = port.accepted;
      end else if (marker_enq) begin
        enq_op.kind = MARKER;
      end

      // Lane in front of the bank
      leave = bank_transfer;
      if (skid.kind != NONE) begin
        head_next = leave ? skid : head;
        skid_next = leave ? empty_op() : skid;
      end else begin
        if (enq_op.kind != NONE && (leave || head.kind == NONE)) begin
          head_next = enq_op;
        end else if (leave) begin
          head_next = empty_op();
        end else begin
          head_next = head;
        end
        skid_next = (enq_op.kind != NONE && head.kind != NONE && !leave) ? enq_op : empty_op();
      end

      // Fold and tile state
      fold_complete = fold_req && fold_armed && fold_done_reg;
      if (drain_end) begin
        tile_class_next = 0;
        fold_base_next  = 0;
      end else begin
        tile_class_next = raise_class ? port.cls : tile_class;
        fold_base_next  = fold_complete ? fold_base + 1 : fold_base;
      end
      if (raise_class) begin
        pending = ((port.cls - fold_base) % 16 + 16) % 16 == 3 && port.cls <= TOP_CLASS - 1;
      end else begin
        pending = fold_req && !fold_complete;
      end
      fold_pending_next = !drain_end && pending;
      stall_next        = fold_pending_next && (fold_hold || (port_take && port.row == ROWS - 1));
      port_last_taken   = port_take && port.last;
      tile_ended_next   = !drain_end && (tile_ended || port_last_taken);

      // Array port
      transfer  = offered.valid && arr_ready;
      port_next = port;
      if (transfer) begin
        port_next          = offered;
        port_next.accepted = cycle;
      end else if (port_take) begin
        port_next.valid = 1'b0;
      end
      port_row_valid = 1'b0;
      port_row_next  = 0;
      port_last_next = 1'b0;
      if (arr_ready) begin
        port_row_valid = offered.valid;
        port_row_next  = offered.row;
        port_last_next = offered.valid && offered.last;
      end else if (port.valid) begin
        port_row_valid = 1'b1;
        port_row_next  = port.row;
        port_last_next = port.last;
      end
      port_block_next = port_next.valid
                        && (port_last_next || (port_row_valid && port_row_next == ROWS - 1 && fold_pending_next));

      // Drain end, from the bench's last result transfer
      last_result = last_transfer >= 0 && cycle == last_transfer + 1;

      // Merge waits run from a request's first cycle to its grant
      inject_wait_before = inject_wait;
      read_wait_before   = read_wait;
      inject_granted = grant_merge && inject_request;
      read_granted   = grant_merge && !inject_request;
      if (inject_granted && inject_wait + 1 > merge_wait_max) begin
        merge_wait_max = inject_wait + 1;
      end
      if (read_granted && read_wait + 1 > merge_wait_max) begin
        merge_wait_max = read_wait + 1;
      end
      inject_wait = (inject_request && !inject_granted) ? inject_wait + 1 : 0;
      read_wait   = (read_request && !read_granted) ? read_wait + 1 : 0;

      // Losses before each merge grant, and what each forced cycle met
      if (grant_merge) begin
        grant_t item;
        item.cycle       = cycle;
        item.kind        = request;
        item.wait_cycles = inject_request ? inject_wait_before + 1 : read_wait_before + 1;
        item.losses      = loss_streak;
        item.forced      = forced_now;
        grants.push_back(item);
        granted_after[(loss_streak > MERGE_LOSS_LIMIT) ? MERGE_LOSS_LIMIT : loss_streak]++;
      end
      loss_streak = lost ? loss_streak + 1 : 0;
      if (forced_now) begin
        forced_t item;
        item.cycle        = cycle;
        item.held         = s1;
        item.previous     = last_granted;
        item.previous_row = last_granted_row;
        item.granted      = grant_merge ? request : NONE;
        item.stall        = fold_hold_q;
        forced.push_back(item);
      end
      if (grant_s1 && s1.kind == UPDATE && cycle - s1.accepted + 4 > write_edge_max) begin
        write_edge_max = int'(cycle - s1.accepted + 4);
      end
      if (!s1_free && bank_transfer && bank_skid.kind == NONE) begin
        bank_skid_loads++;
      end
      if (skid.kind == NONE && skid_next.kind != NONE) begin
        lane_skid_loads++;
      end

      // Bank registers
      fold_done_now = fold_done;
      if (grant_s1) begin
        granted     = s1.kind;
        granted_row = s1.row;
      end else if (grant_merge) begin
        granted     = request;
        granted_row = request_row;
      end else begin
        granted     = NONE;
        granted_row = 0;
      end
      last_granted     = granted;
      last_granted_row = granted_row;
      if (fold_req_q) begin
        if (stages[3] == INJECT) begin
          if (written_rows == ROWS - 1) begin
            fold_done = 1'b1;
          end
          written_rows++;
        end
        read_recent = grant_merge && request == FOLD;
        if (grant_merge && request == INJECT) begin
          inject_row++;
        end
        if (grant_merge && request == FOLD) begin
          read_row++;
        end
      end else begin
        read_row     = 0;
        inject_row   = 0;
        read_recent  = 1'b0;
        written_rows = 0;
        fold_done    = 1'b0;
      end
      fold_req_q  = fold_req;
      fold_hold_q = fold_hold;
      for (int i = 3; i > 0; i--) begin
        stages[i]     = stages[i - 1];
        stage_rows[i] = stage_rows[i - 1];
      end
      stages[0]     = granted;
      stage_rows[0] = granted_row;
      s1            = s1_next;
      bank_skid     = bank_skid_next;
      merge_losses  = losses_next;
      in_ready      = in_ready_next;

      // Top registers
      if (fold_complete) begin
        fold_armed = 1'b0;
      end else if (!fold_done_reg) begin
        fold_armed = 1'b1;
      end
      fold_done_reg = fold_done_now;
      tile_class    = tile_class_next;
      fold_base     = fold_base_next;
      fold_req      = fold_pending_next;
      fold_hold     = stall_next;
      if (port_last_taken) begin
        marker_pending = 1'b1;
      end else if (marker_enq) begin
        marker_pending = 1'b0;
      end
      tile_ended = tile_ended_next;
      drain_end  = last_result;
      head       = head_next;
      skid       = skid_next;
      port       = port_next;
      arr_ready  = !(tile_ended_next || stall_next || port_block_next) && skid_next.kind == NONE;
      cycle++;
      return transfer;
    endfunction

  endclass

endpackage
