// AHB-Lite master and protocol checks

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [11:0] ADDR_CNT_CLEAR = 12'h180;
  localparam logic [31:0] ID_VALUE = 32'h4D54_4901;

  // Transfer types and responses
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  // Wait states after which a transfer counts as hung
  localparam int AHB_HANG_LIMIT = 64;

  // Time after a change of rst_n by which the fabric side must have seen it
  localparam real RESET_SETTLE_NS = 40.0;

  typedef struct {
    bit reset;
    int reset_cycles;
    int id;
    logic select;
    logic [1:0] trans;
    logic [11:0] address;
    logic write;
    logic [2:0] size;
    logic [2:0] burst;
    logic [3:0] protection;
    logic [31:0] write_data;
    int other_waits;
  } ahb_item_t;

  localparam int OWNER_NONE = 0;
  localparam int OWNER_MTI = 1;
  localparam int OWNER_OTHER = 2;

  // Queue and outcomes
  ahb_item_t ahb_queue [$];
  int ahb_next_id = 0;
  bit ahb_done [int];
  int ahb_response [int];
  logic [31:0] ahb_read_data [int];
  int ahb_wait_states [int];
  int ahb_first_edge [int];
  int ahb_last_edge [int];
  real ahb_first_time [int];

  // Bus state
  int data_owner = OWNER_NONE;
  ahb_item_t data_item;
  ahb_item_t address_item;
  bit address_valid = 1'b0;
  logic other_hreadyout = 1'b1;
  int other_waits_left = 0;
  int data_waits = 0;
  bit error_first_seen = 1'b0;
  bit hang_reported = 1'b0;
  bit ahb_judged = 1'b0;
  bit hreset_at_last_edge = 1'b0;
  int hresetn_low_left = 4;
  int reset_item_id = -1;
  logic [31:0] ctrl_value = 32'd1;
  int fabric_resets = 0;

  // The bus ready comes from whichever slave owns the data phase
  assign ahb_hready = (data_owner == OWNER_MTI) ? ahb_hreadyout : other_hreadyout;

  function automatic void ahb_complete(input int id, input int response, input logic [31:0] read_data, input int waits);
    ahb_done[id] = 1'b1;
    ahb_response[id] = response;
    ahb_read_data[id] = read_data;
    ahb_wait_states[id] = waits;
    ahb_last_edge[id] = edge_now;
  endfunction

  // Protocol checks on what the next rising edge of hclk takes
  function automatic void ahb_check(input logic hreadyout, input logic hresp);
    if (!ahb_judged) return;
    if (hreset_at_last_edge || data_owner != OWNER_MTI) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("slave without a data phase shows hreadyout %0b hresp %0b", hreadyout, hresp));
      return;
    end
    if (error_first_seen) begin
      if (hresp !== 1'b1 || hreadyout !== 1'b1) fail("ERROR response without its second cycle");
    end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
      fail("ERROR response without its first cycle");
    end else if (hreadyout === 1'b0 && data_waits >= AHB_HANG_LIMIT && !hang_reported) begin
      fail($sformatf("transfer to 0x%03h hangs with hreadyout low", data_item.address));
      hang_reported = 1'b1;
    end
  endfunction

  function automatic void ahb_drive_address();
    logic [31:0] bits = random_word();
    if (address_valid && hresetn) begin
      ahb_hsel = address_item.select;
      ahb_htrans = address_item.trans;
      ahb_haddr = address_item.address;
      ahb_hwrite = address_item.write;
      ahb_hsize = address_item.size;
      ahb_hburst = address_item.burst;
      ahb_hprot = address_item.protection;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr = bits[11:0];
      ahb_hwrite = bits[12];
      ahb_hsize = bits[15:13];
      ahb_hburst = bits[18:16];
      ahb_hprot = bits[22:19];
    end
    if (data_owner == OWNER_MTI && data_item.write) ahb_hwdata = data_item.write_data;
    else ahb_hwdata = random_word();
  endfunction

  int hedge_now = 0;
  always @(posedge hclk) hedge_now <= hedge_now + 1;

  initial begin : ahb_master
    logic sampled_hreadyout;
    logic sampled_hresp;
    logic sampled_hready;
    logic sampled_hresetn;
    logic [31:0] sampled_hrdata;
    ahb_item_t item;
    forever begin
      @(negedge hclk);
      sampled_hreadyout = ahb_hreadyout;
      sampled_hresp = ahb_hresp;
      sampled_hready = ahb_hready;
      sampled_hresetn = hresetn;
      sampled_hrdata = ahb_hrdata;
      ahb_check(sampled_hreadyout, sampled_hresp);

      @(posedge hclk);
      #(HCLK_DRIVE);

      // Reset abandons both phases
      if (!sampled_hresetn) begin
        if (data_owner == OWNER_MTI) ahb_complete(data_item.id, AHB_ABORTED, '0, data_waits);
        if (address_valid) ahb_complete(address_item.id, AHB_ABORTED, '0, 0);
        data_owner = OWNER_NONE;
        address_valid = 1'b0;
        error_first_seen = 1'b0;
        other_hreadyout = 1'b1;
        hreset_at_last_edge = 1'b1;
        ahb_judged = 1'b1;
        ctrl_value = 32'd1;
      end else begin
        hreset_at_last_edge = 1'b0;
        if (sampled_hready) begin
          if (data_owner == OWNER_MTI) ahb_complete(data_item.id, sampled_hresp ? AHB_ERROR : AHB_OKAY, sampled_hrdata, data_waits);
          if (data_owner == OWNER_OTHER) ahb_complete(data_item.id, AHB_OKAY, '0, 0);
          data_owner = OWNER_NONE;
          if (address_valid && address_item.trans[1]) begin
            data_item = address_item;
            data_owner = address_item.select ? OWNER_MTI : OWNER_OTHER;
            data_waits = 0;
            error_first_seen = 1'b0;
            hang_reported = 1'b0;
            other_waits_left = address_item.other_waits;
            ahb_first_edge[address_item.id] = edge_now;
            ahb_first_time[address_item.id] = $realtime;
          end else if (address_valid) begin
            ahb_complete(address_item.id, AHB_OKAY, '0, 0);
          end
          address_valid = 1'b0;
        end else if (data_owner == OWNER_MTI) begin
          if (sampled_hresp) error_first_seen = 1'b1;
          else data_waits++;
        end
      end

      // Other slave of the bus
      if (data_owner == OWNER_OTHER && other_waits_left > 0) begin
        other_hreadyout = 1'b0;
        other_waits_left--;
      end else begin
        other_hreadyout = 1'b1;
      end

      // Fabric reset and the next address phase
      if (hresetn_low_left > 0) begin
        hresetn = 1'b0;
        hresetn_low_left--;
      end else begin
        if (!hresetn && reset_item_id >= 0) ahb_complete(reset_item_id, AHB_OKAY, '0, 0);
        reset_item_id = -1;
        hresetn = 1'b1;
        if (!address_valid && ahb_queue.size() > 0) begin
          item = ahb_queue.pop_front();
          if (item.reset) begin
            hresetn = 1'b0;
            hresetn_low_left = item.reset_cycles - 1;
            reset_item_id = item.id;
            fabric_resets++;
          end else begin
            address_item = item;
            address_valid = 1'b1;
          end
        end
      end
      ahb_drive_address();
    end
  end

  // Transfers
  function automatic int ahb_push(input logic select, input logic [1:0] trans, input logic [11:0] address, input logic write,
                                  input logic [2:0] size, input logic [31:0] write_data, input int other_waits = 0);
    ahb_item_t item;
    logic [31:0] bits = random_word();
    item.reset = 1'b0;
    item.reset_cycles = 0;
    item.id = ahb_next_id++;
    item.select = select;
    item.trans = trans;
    item.address = address;
    item.write = write;
    item.size = size;
    item.burst = bits[2:0];
    item.protection = bits[6:3];
    item.write_data = write_data;
    item.other_waits = other_waits;
    ahb_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int ahb_push_reset(input int cycles);
    ahb_item_t item;
    item.reset = 1'b1;
    item.reset_cycles = cycles;
    item.id = ahb_next_id++;
    item.select = 1'b0;
    item.trans = HTRANS_IDLE;
    item.address = '0;
    item.write = 1'b0;
    item.size = 3'd2;
    item.burst = '0;
    item.protection = '0;
    item.write_data = '0;
    item.other_waits = 0;
    ahb_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int ahb_push_read(input logic [11:0] address);
    return ahb_push(1'b1, HTRANS_NONSEQ, address, 1'b0, 3'd2, '0);
  endfunction

  function automatic int ahb_push_write(input logic [11:0] address, input logic [31:0] value);
    return ahb_push(1'b1, HTRANS_NONSEQ, address, 1'b1, 3'd2, value);
  endfunction

  task automatic hclk_cycles(input int count);
    repeat (count) begin
      @(posedge hclk);
      #(HCLK_STEP);
    end
  endtask

  task automatic ahb_wait(input int id);
    int start = hedge_now;
    while (!ahb_done.exists(id) && hedge_now - start < 4 * AHB_HANG_LIMIT) hclk_cycles(1);
    if (!ahb_done.exists(id)) begin
      fail($sformatf("AHB-Lite transfer %0d never ended", id));
      ahb_complete(id, AHB_ABORTED, '0, 0);
    end
  endtask

  // Whether rst_n has held still from well before a transfer to its end
  function automatic bit reset_settled(input int id);
    return ahb_first_time.exists(id) && rst_n_change_time < ahb_first_time[id] - RESET_SETTLE_NS;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_CNT_CLEAR: return "CNT_CLEAR";
      default: return (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 12'h20) ? $sformatf("counter 0x%03h", address) : $sformatf("address 0x%03h", address);
    endcase
  endfunction

  // Checked operations, carried out one at a time by the checker process
  localparam int CHECK_READ = 0;
  localparam int CHECK_WRITE = 1;
  localparam int CHECK_STATUS = 2;
  localparam int CHECK_COUNTER = 3;
  localparam int CHECK_COUNTERS = 4;
  localparam int CHECK_CLEAR = 5;
  localparam int CHECK_ERROR = 6;
  localparam int CHECK_UNMAPPED = 7;
  localparam int CHECK_IGNORED_WRITE = 8;

  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] value;
    logic write;
    logic [2:0] size;
    int id;
  } check_t;

  check_t check_queue [$];
  int check_next_id = 0;
  bit check_finished [int];

  task automatic ahb_checked(input int kind, input logic [11:0] address, input logic [31:0] value = '0,
                             input logic write = 1'b0, input logic [2:0] size = 3'd2);
    check_t item;
    item.kind = kind;
    item.address = address;
    item.value = value;
    item.write = write;
    item.size = size;
    item.id = check_next_id++;
    check_queue.push_back(item);
    while (!check_finished.exists(item.id)) hclk_cycles(1);
  endtask

  // Check a counter, whose snapshot lies between the events before the request and those at its end
  task automatic check_counter(input int index);
    logic [11:0] address = ADDR_COUNTERS + 12'(4 * index);
    int low = count_at(index, edge_now - 2);
    int start_edge = edge_now;
    int high;
    int id = ahb_push_read(address);
    ahb_wait(id);
    if (ahb_response[id] == AHB_ABORTED) return;
    high = event_count[index];
    if (index == CNT_CYCLES) begin
      low = start_edge - 2 - cycle_origin_high - 2;
      high = edge_now - cycle_origin_low + 2;
    end
    if (index == CNT_FILL_CONFLICTS) begin
      low = 0;
      high = event_count[CONFLICT_BOUND];
    end

    if (!reset_settled(id)) begin
      if (ahb_wait_states[id] > 24)
        fail($sformatf("%s read across a core reset took %0d wait states", register_name(address), ahb_wait_states[id]));
    end else if (!rst_n) begin
      if (ahb_response[id] != AHB_ERROR || ahb_wait_states[id] != 0)
        fail($sformatf("%s read in core reset: response %0d after %0d wait states, expected an ERROR at once",
                       register_name(address), ahb_response[id], ahb_wait_states[id]));
    end else if (ahb_response[id] != AHB_OKAY || ahb_wait_states[id] < 1 || ahb_wait_states[id] > 40) begin
      fail($sformatf("%s read: response %0d after %0d wait states", register_name(address), ahb_response[id], ahb_wait_states[id]));
    end else if (ahb_read_data[id] < 32'(low) || ahb_read_data[id] > 32'(high)) begin
      fail($sformatf("%s reads %0d, the bench counts %0d to %0d", register_name(address), ahb_read_data[id], low, high));
    end
  endtask

  initial begin : check_server
    check_t item;
    int id;
    int counts_before [COUNTERS + 1];
    int start_edge;
    forever begin
      hclk_cycles(1);
      if (check_queue.size() > 0) begin
        item = check_queue.pop_front();
        id = -1;
        case (item.kind)
          CHECK_COUNTER: check_counter(int'(item.value));
          CHECK_COUNTERS: for (int index = 0; index < COUNTERS; index++) check_counter(index);
          CHECK_CLEAR: begin
            counts_before = event_count;
            start_edge = edge_now;
            id = ahb_push_write(ADDR_CNT_CLEAR, random_word());
          end
          CHECK_READ, CHECK_STATUS, CHECK_UNMAPPED: id = ahb_push_read(item.address);
          default: id = ahb_push(1'b1, HTRANS_NONSEQ, item.address, item.write, item.size, item.value);
        endcase
        if (id >= 0) ahb_wait(id);

        // Judge the response
        if (id >= 0 && ahb_response[id] != AHB_ABORTED) begin
          case (item.kind)
            CHECK_READ: begin
              if (ahb_response[id] != AHB_OKAY || ahb_wait_states[id] != 0)
                fail($sformatf("%s read: response %0d after %0d wait states", register_name(item.address), ahb_response[id], ahb_wait_states[id]));
              else if (ahb_read_data[id] !== item.value)
                fail($sformatf("%s reads 0x%08h, expected 0x%08h", register_name(item.address), ahb_read_data[id], item.value));
            end
            CHECK_WRITE: begin
              if (ahb_response[id] != AHB_OKAY || ahb_wait_states[id] != 0)
                fail($sformatf("%s write: response %0d after %0d wait states", register_name(item.address), ahb_response[id], ahb_wait_states[id]));
              if (item.address == ADDR_CTRL) ctrl_value = {31'd0, item.value[0]};
            end
            CHECK_STATUS: begin
              if (ahb_response[id] != AHB_OKAY || ahb_wait_states[id] != 0)
                fail($sformatf("STATUS read: response %0d after %0d wait states", ahb_response[id], ahb_wait_states[id]));
              else if (ahb_read_data[id] [31:1] !== {29'd0, STRAP})
                fail($sformatf("STATUS reads 0x%08h, strap_inst is %0d", ahb_read_data[id], STRAP));
              else if (reset_settled(id) && ahb_read_data[id] [0] !== !rst_n)
                fail($sformatf("STATUS.core_in_reset is %0b with rst_n %0b", ahb_read_data[id] [0], rst_n));
            end
            CHECK_CLEAR: begin
              if (ahb_response[id] != AHB_OKAY || ahb_wait_states[id] < 1 || ahb_wait_states[id] > 40)
                fail($sformatf("CNT_CLEAR write: response %0d after %0d wait states", ahb_response[id], ahb_wait_states[id]));
              for (int index = 0; index < CNT_CYCLES; index++) begin
                if (event_count[index] != counts_before[index]) bench_error("events during a counter clear");
              end
              clear_event_counts(start_edge, edge_now);
            end
            CHECK_ERROR: begin
              if (ahb_response[id] != AHB_ERROR || ahb_wait_states[id] != 0)
                fail($sformatf("%s %s with hsize %0d: response %0d after %0d wait states, expected ERROR at once",
                               register_name(item.address), item.write ? "write" : "read", item.size, ahb_response[id], ahb_wait_states[id]));
            end
            CHECK_UNMAPPED: begin
              if (ahb_response[id] != AHB_OKAY || ahb_wait_states[id] > 40 || ahb_read_data[id] !== '0)
                fail($sformatf("%s read: response %0d, data 0x%08h, expected 0 with OKAY", register_name(item.address), ahb_response[id], ahb_read_data[id]));
            end
            default: begin
              if (ahb_response[id] != AHB_OKAY || ahb_wait_states[id] > 40)
                fail($sformatf("%s write: response %0d after %0d wait states, expected OKAY", register_name(item.address), ahb_response[id], ahb_wait_states[id]));
            end
          endcase
        end
        check_finished[item.id] = 1'b1;
      end
    end
  end

  // Reads of the fabric registers and counters alongside other traffic
  bit ahb_background_on = 1'b0;
  bit ahb_background_running = 1'b0;

  initial begin : background
    forever begin
      hclk_cycles(1 + random_below(4));
      ahb_background_running = ahb_background_on;
      if (ahb_background_on) begin
        case (random_below(8))
          0: ahb_checked(CHECK_READ, ADDR_ID, ID_VALUE);
          1: ahb_checked(CHECK_READ, ADDR_CTRL, ctrl_value);
          2, 3: ahb_checked(CHECK_STATUS, ADDR_STATUS);
          4, 5, 6: ahb_checked(CHECK_COUNTER, '0, 32'(random_below(COUNTERS)));
          default: ahb_checked(CHECK_UNMAPPED, 12'h200 + 12'(4 * random_below(64)));
        endcase
      end
    end
  end

  task automatic ahb_background_stop();
    ahb_background_on = 1'b0;
    while (ahb_background_running) hclk_cycles(1);
  endtask
