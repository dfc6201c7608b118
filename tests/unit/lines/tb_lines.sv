`timescale 1ns/1ps

module tb_lines;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hw_valid;
  logic         hw_ready;
  logic [319:0] hw_resource;
  logic [191:0] hw_sampler;
  logic [15:0]  hw_mask;
  logic [6:0]   hw_tag;
  logic         rec_valid;
  logic         rec_ready;
  logic [281:0] rec_data;
  logic         miss_valid;
  logic         miss_ready;
  logic [47:0]  miss_addr;
  logic [4:0]   miss_id;
  logic         fill_valid;
  logic [4:0]   fill_id;
  logic [255:0] fill_data;
  logic         fill_credit;
  logic         axi_phase = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         tck;
  logic         trst_n;
  logic         tdo;
  logic [15:0]  scan_out;

  dsu_top dut (
    .clk (clk), .rst_n (rst_n),
    .hw_valid (hw_valid), .hw_ready (hw_ready), .hw_resource (hw_resource), .hw_sampler (hw_sampler),
    .hw_mask (hw_mask), .hw_tag (hw_tag),
    .rec_valid (rec_valid), .rec_ready (rec_ready), .rec_data (rec_data),
    .miss_valid (miss_valid), .miss_ready (miss_ready), .miss_addr (miss_addr), .miss_id (miss_id),
    .fill_valid (fill_valid), .fill_id (fill_id), .fill_data (fill_data), .fill_credit (fill_credit),
    .axi_phase (axi_phase),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .tck (tck), .tms (1'b1), .tdi (1'b0), .trst_n (trst_n), .tdo (tdo),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  localparam int FILL_CREDITS = 4;

  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_RESOURCE_BASE_LO = 12'h010;
  localparam logic [11:0] REG_RESOURCE_BASE_HI = 12'h014;
  localparam logic [11:0] REG_SAMPLER_BASE_LO = 12'h018;
  localparam logic [11:0] REG_SAMPLER_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_FILL_COUNT = 12'h054;
  localparam logic [11:0] REG_FILL_DROP_COUNT = 12'h058;

  localparam logic [47:0] FIRST_RESOURCE_BASE = 48'h0000_7A31_2C40;
  localparam logic [47:0] FIRST_SAMPLER_BASE = 48'h0000_3D95_8E60;
  localparam logic [47:0] SECOND_RESOURCE_BASE = 48'h0012_0450_0000;
  localparam logic [47:0] SECOND_SAMPLER_BASE = 48'h0012_0BEE_F000;

  typedef struct {
    logic [19:0] resource;
    logic [11:0] sampler;
    logic [6:0]  tag;
    string       name;
  } halfwave_t;

  typedef struct {
    logic [281:0] record;
    logic [255:0] descriptor;
    logic [127:0] state;
    logic [47:0]  descriptor_line;
    logic [47:0]  sampler_line;
    logic [11:0]  sampler;
    string        name;
    int           accepted;
  } expect_t;

  typedef struct {
    logic [4:0]  id;
    logic [47:0] address;
    int          due;
  } answer_t;

  typedef struct {
    logic [4:0]   id;
    logic [255:0] data;
    int           due;
  } early_t;

  typedef struct {
    logic [47:0] address;
    int          since;
  } held_t;

  // settings
  string slot;
  int    bank;
  int    early_from;
  int    early_to;
  int    spacing;
  bit    second;
  int    answer_edges;
  int    open_edges;
  bit    invalidate;
  bit    same_edge;
  int    case_limit;
  int    run_limit;

  // run state
  int cycle;
  int errors;
  int deadline;
  bit in_reset;
  string case_name;

  // active and shadow bases as the bench expects them
  logic [47:0] resource_base;
  logic [47:0] sampler_base;
  logic [47:0] shadow_resource_base;
  logic [47:0] shadow_sampler_base;

  // half-wave input
  halfwave_t offer;
  bit        offering;
  int        accepted_at;
  expect_t   expected [$];

  // L1 model
  bit          l1_ready;
  bit          priming;
  held_t       held [32][$];
  int          answered_at [32];
  answer_t     answers [$];
  early_t      early_fills [$];
  int          credits;
  int          credit_due [$];
  int          fills_sent;
  int          fills_unheld;
  int          requests_taken;
  bit          answered [logic [47:0]];
  string       line_names [logic [47:0]];
  bit          last_miss_waiting;
  logic [52:0] last_miss_payload;

  // invalidate watch
  bit invalidate_written;
  bit invalidate_responded;
  int invalidate_response_cycle;
  bit invalidate_running;

  // register-interface master
  bit          write_busy;
  bit          write_address_done;
  bit          write_data_done;
  bit          write_done;
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [1:0]  write_response;
  bit          read_busy;
  bit          read_address_done;
  bit          read_done;
  int          read_address_cycle;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic [1:0]  read_response;

  // clk starts low by its declaration, so that no edge is seen at time zero
  always #0.625 clk = ~clk;

  // tck at 25 MHz
  initial begin
    tck = 1'b0;
    #7.3;
    forever #20 tck = ~tck;
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at cycle %0d: %s%s", cycle, case_name == "" ? "" : {case_name, ": "}, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("lines bench: all checks passed, %0d cycles", cycle);
    end else begin
      $error("lines bench: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic string id_text(logic [4:0] id);
    return $sformatf("{%0d,%0d}", id[4:2], id[1:0]);
  endfunction

  // every line is a hash of its address, with the address itself in bits [255:208], which are
  // reserved in a descriptor and in the upper sampler state alike
  function automatic logic [255:0] heap_line(logic [47:0] address);
    logic [63:0]  state;
    logic [255:0] line;
    state = {16'h5EED, address} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int word = 0; word < 4; word++) begin
      state = state ^ (state >> 29);
      state = state * 64'hBF58_476D_1CE4_E5B9;
      state = state ^ (state >> 32);
      line[64*word +: 64] = state;
    end
    line[255:208] = address;
    line[48] = 1'b1;
    line[0] = 1'b1;
    line[128] = 1'b1;
    return line;
  endfunction

  function automatic logic [47:0] descriptor_address(logic [19:0] handle);
    return resource_base + {23'd0, handle, 5'd0};
  endfunction

  function automatic logic [47:0] sampler_address(logic [11:0] handle);
    return sampler_base + {31'd0, handle[11:1], 5'd0};
  endfunction

  function automatic logic [127:0] state_of(logic [255:0] line, logic [11:0] handle);
    return handle[0] ? line[255:128] : line[127:0];
  endfunction

  // record decoding
  function automatic logic [3:0] clog2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return 4'(bits);
  endfunction

  function automatic logic [2:0] wrap_mode(logic [2:0] mode);
    return mode > 3'd4 ? 3'd2 : mode;
  endfunction

  function automatic logic [281:0] make_record(logic [6:0] tag, logic [15:0] lanes, logic last,
                                               logic [255:0] d, logic [127:0] s);
    logic [281:0] r;
    logic [7:0]   format;
    logic         compressed;
    logic [2:0]   element_log2;
    int           width;
    int           height;
    int           depth;
    int           columns;
    int           rows;
    int           padded;
    int           last_level;
    longint       row_pitch;
    longint       slice_pitch;
    logic [2:0]   address_u;
    logic [2:0]   address_v;
    logic [2:0]   address_w;
    logic [11:0]  min_lod;
    logic [11:0]  max_lod;

    format = d[59:52];
    compressed = format[7];
    if (compressed) begin
      element_log2 = format[0] ? 3'd4 : 3'd3;
    end else begin
      element_log2 = format[2:0] > 3'd4 ? 3'd4 : format[2:0];
    end
    width = int'(d[77:64]) + 1;
    height = int'(d[91:78]) + 1;
    depth = int'(d[102:92]) + 1;
    columns = compressed ? (width + 3) / 4 : width;
    rows = compressed ? (height + 3) / 4 : height;
    last_level = int'(d[110:107]) + int'(d[106:103]);
    if (last_level > 15) begin
      last_level = 15;
    end
    if (d[61:60] == 2'd0) begin
      row_pitch = (longint'(d[143:128]) + 1) * 16;
    end else begin
      padded = (columns + 7) / 8 * 8;
      row_pitch = longint'(padded) << element_log2;
    end
    slice_pitch = row_pitch * rows;

    r = '0;
    r[6:0] = tag;
    r[22:7] = lanes;
    r[23] = last;
    r[24] = ~d[48];
    r[25] = ~s[0];

    // addressing
    r[65:26] = d[47:8];
    r[68:66] = d[51:49];
    r[69] = d[51:49] >= 3'd5;
    r[70] = d[51:49] == 3'd4 || d[51:49] == 3'd7;
    r[78:71] = format;
    r[79] = d[123];
    r[80] = compressed;
    r[83:81] = element_log2;
    r[95:84] = d[122:111];
    r[97:96] = d[61:60];
    r[112:98] = 15'(width);
    r[127:113] = 15'(height);
    r[139:128] = 12'(depth);
    r[143:140] = clog2(width);
    r[147:144] = clog2(height);
    r[151:148] = clog2(depth);
    r[155:152] = d[110:107];
    r[159:156] = 4'(last_level);
    r[181:160] = 22'(row_pitch);
    r[205:182] = 24'(slice_pitch >> 8);

    // filter
    address_u = wrap_mode(s[7:5]);
    address_v = wrap_mode(s[10:8]);
    address_w = wrap_mode(s[13:11]);
    min_lod = s[46:35];
    max_lod = s[58:47];
    r[206] = s[1];
    r[207] = s[2];
    r[209:208] = s[4:3] == 2'd3 ? 2'd2 : s[4:3];
    r[212:210] = (s[1] && s[2]) ? (s[17:14] > 4'd4 ? 3'd4 : s[16:14]) : 3'd0;
    r[213] = r[212:210] != 3'd0;
    r[216:214] = address_u;
    r[219:217] = address_v;
    r[222:220] = address_w;
    r[223] = address_u == 3'd3 || address_v == 3'd3 || address_w == 3'd3;
    r[224] = s[21];
    r[227:225] = s[21] ? s[20:18] : 3'd0;
    r[240:228] = s[34:22];
    r[252:241] = min_lod < max_lod ? min_lod : max_lod;
    r[264:253] = max_lod;
    r[266:265] = s[60:59];
    r[278:267] = s[60:59] == 2'd3 ? s[72:61] : 12'd0;
    r[279] = s[73];
    r[281:280] = s[75:74] == 2'd3 ? 2'd0 : s[75:74];
    return r;
  endfunction

  function automatic string record_difference(logic [281:0] got, logic [281:0] want);
    string text;
    text = "";
    if (got[6:0] !== want[6:0]) text = {text, $sformatf(" tag %h/%h", got[6:0], want[6:0])};
    if (got[22:7] !== want[22:7]) text = {text, $sformatf(" lanes %h/%h", got[22:7], want[22:7])};
    if (got[23] !== want[23]) text = {text, $sformatf(" last %b/%b", got[23], want[23])};
    if (got[25:24] !== want[25:24]) text = {text, $sformatf(" invalid %b/%b", got[25:24], want[25:24])};
    if (got[65:26] !== want[65:26]) text = {text, $sformatf(" base_256 %h/%h", got[65:26], want[65:26])};
    if (got[205:66] !== want[205:66]) text = {text, $sformatf(" other addressing %h/%h", got[205:66], want[205:66])};
    if (got[281:206] !== want[281:206]) text = {text, $sformatf(" filter %h/%h", got[281:206], want[281:206])};
    return text;
  endfunction

  // line a wrong record came from
  function automatic string source_of(expect_t entry, logic [281:0] got);
    logic [255:0] line;
    foreach (line_names[address]) begin
      line = heap_line(address);
      if (address != entry.descriptor_line && got[205:24] === make_record(got[6:0], got[22:7], got[23], line, entry.state)[205:24]) begin
        return $sformatf(", its descriptor fields decode the line at %h (%s)", address, line_names[address]);
      end
      if (address != entry.sampler_line && (got[281:206] === make_record(got[6:0], got[22:7], got[23], entry.descriptor, state_of(line, entry.sampler))[281:206])) begin
        return $sformatf(", its sampler fields decode the line at %h (%s)", address, line_names[address]);
      end
    end
    return "";
  endfunction

  // +trace lists the edges with traffic
  bit trace;

  always @(posedge clk) begin
    if (trace && !in_reset && (miss_valid || fill_valid || fill_credit || rec_valid || (hw_valid && hw_ready) || (axi_phase && (axi_bvalid || axi_rvalid)))) begin
      $display("%0d: miss %b%b %s %h fill %b %s credit %b rec %b hw %b%b b %b r %b %h held %0d", cycle + 1, miss_valid, miss_ready, id_text(miss_id), miss_addr,
               fill_valid, id_text(fill_id), fill_credit, rec_valid, hw_valid, hw_ready, axi_bvalid, axi_rvalid, axi_rdata, held_count());
    end
  end

  // edge monitor
  always @(posedge clk) begin
    logic [4:0] id;
    cycle++;
    if (!in_reset) begin

      // an invalidate ends when the input opens
      if (invalidate_running && invalidate_responded && cycle > invalidate_response_cycle && hw_ready) begin
        end_invalidate("the input opened");
      end

      // the fill is judged in the cycle after its edge and miss_id comes from a flop, so a request
      // offered at the very next edge was made before the fill could free its ID
      if (miss_valid) begin
        id = miss_id;
        if (held[id].size() != 0) begin
          fail($sformatf("line request %s for %h offered while the L1 holds a request with that ID (taken at cycle %0d for %h, no fill since)",
                         id_text(id), miss_addr, held[id][0].since, held[id][0].address));
        end else if (answered_at[id] == cycle - 1) begin
          fail($sformatf("line request %s for %h offered at the edge after the fill that answered that ID, so it was made while the ID was outstanding",
                         id_text(id), miss_addr));
        end
        if (miss_addr[4:0] != 5'd0) begin
          fail($sformatf("line request %s with unaligned address %h", id_text(id), miss_addr));
        end
      end
      if (last_miss_waiting && (!miss_valid || {miss_id, miss_addr} !== last_miss_payload)) begin
        fail($sformatf("line request %s for %h withdrawn or changed before the L1 took it", id_text(last_miss_payload[52:48]), last_miss_payload[47:0]));
      end
      last_miss_waiting = miss_valid && !miss_ready;
      last_miss_payload = {miss_id, miss_addr};

      // fill arrival
      if (fill_valid) begin
        id = fill_id;
        fills_sent++;
        credits--;
        credit_due.push_back(cycle + 2);
        if (held[id].size() != 0) begin
          answered[held[id][0].address] = 1'b1;
          answered_at[id] = cycle;
          void'(held[id].pop_front());
        end else begin
          fills_unheld++;
        end
      end

      // request taken
      if (miss_valid && miss_ready) begin
        answer_t answer;
        id = miss_id;
        requests_taken++;
        held[id].push_back('{miss_addr, cycle});
        answer.id = id;
        answer.address = miss_addr;
        answer.due = cycle + (priming ? 1 : answer_edges);
        answers.push_back(answer);
        if (!line_names.exists(miss_addr)) begin
          line_names[miss_addr] = "a line no partition asked for";
        end
      end

      // credit return, in the second cycle after the fill
      if (credit_due.size() != 0 && credit_due[0] < cycle) begin
        fail($sformatf("no fill_credit for the fill at cycle %0d", credit_due[0] - 2));
        void'(credit_due.pop_front());
      end
      if (fill_credit) begin
        if (credit_due.size() != 0 && credit_due[0] == cycle) begin
          void'(credit_due.pop_front());
        end else begin
          fail("fill_credit with no fill two cycles before");
        end
        credits++;
      end
      if (credits > FILL_CREDITS) begin
        fail($sformatf("the L1 holds %0d fill credits", credits));
      end

      // record
      if (rec_valid && rec_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("record with none expected: tag %h", rec_data[6:0]));
        end else begin
          expect_t entry;
          entry = expected.pop_front();
          if (rec_data !== entry.record) begin
            fail($sformatf("record of half-wave %s (accepted at cycle %0d) is wrong%s; got/expected:%s",
                           entry.name, entry.accepted, source_of(entry, rec_data), record_difference(rec_data, entry.record)));
          end
          if (!answered.exists(entry.descriptor_line)) begin
            fail($sformatf("record of half-wave %s left before the L1 answered a request for its descriptor line %h",
                           entry.name, entry.descriptor_line));
          end
          if (!answered.exists(entry.sampler_line)) begin
            fail($sformatf("record of half-wave %s left before the L1 answered a request for its sampler line %h",
                           entry.name, entry.sampler_line));
          end
        end
      end

      // half-wave accepted
      if (hw_valid && hw_ready) begin
        expect_t      entry;
        logic [255:0] sampler_line;
        entry.descriptor_line = descriptor_address(offer.resource);
        entry.sampler_line = sampler_address(offer.sampler);
        entry.sampler = offer.sampler;
        entry.descriptor = heap_line(entry.descriptor_line);
        sampler_line = heap_line(entry.sampler_line);
        entry.state = state_of(sampler_line, offer.sampler);
        entry.record = make_record(offer.tag, 16'hFFFF, 1'b1, entry.descriptor, entry.state);
        entry.name = offer.name;
        entry.accepted = cycle;
        expected.push_back(entry);
        if (!line_names.exists(entry.descriptor_line) || line_names[entry.descriptor_line] == "a line no partition asked for") begin
          line_names[entry.descriptor_line] = $sformatf("descriptor %h of half-wave %s", offer.resource, offer.name);
        end
        if (!line_names.exists(entry.sampler_line) || line_names[entry.sampler_line] == "a line no partition asked for") begin
          line_names[entry.sampler_line] = $sformatf("sampler state %h of half-wave %s", offer.sampler, offer.name);
        end
        offering = 1'b0;
        accepted_at = cycle;
      end

      // register interface, at the edges of its clock
      if (axi_phase) begin
        if (axi_awvalid && axi_awready) write_address_done = 1'b1;
        if (axi_wvalid && axi_wready) write_data_done = 1'b1;
        if (axi_bvalid && axi_bready && write_busy) begin
          write_done = 1'b1;
          write_response = axi_bresp;
        end
        if (axi_arvalid && axi_arready) begin
          read_address_done = 1'b1;
          read_address_cycle = cycle;
        end
        if (axi_rvalid && axi_rready && read_busy) begin
          read_done = 1'b1;
          read_value = axi_rdata;
          read_response = axi_rresp;
          if (read_address == REG_STATUS) begin
            check_status();
          end
        end
      end

      if (invalidate_written && !invalidate_responded && axi_bvalid) begin
        invalidate_responded = 1'b1;
        invalidate_response_cycle = cycle;
      end
    end

    if (cycle > run_limit) begin
      fail($sformatf("time-out: the run passed %0d cycles", run_limit));
      finish_run();
    end
  end

  function automatic int held_count();
    int count;
    count = 0;
    for (int index = 0; index < 32; index++) begin
      count += held[index].size();
    end
    return count;
  endfunction

  function automatic string held_text();
    string text;
    text = "";
    for (int index = 0; index < 32; index++) begin
      foreach (held[index][entry]) begin
        text = {text, $sformatf(" %s for %h since cycle %0d", id_text(5'(index)), held[index][entry].address, held[index][entry].since)};
      end
    end
    return text;
  endfunction

  function automatic string pending_text();
    string text;
    text = "";
    foreach (expected[index]) begin
      text = {text, $sformatf(" no record yet for half-wave %s (accepted at cycle %0d),", expected[index].name, expected[index].accepted)};
    end
    if (offering) text = {text, $sformatf(" half-wave %s not accepted,", offer.name)};
    if (held_count() != 0) text = {text, " the L1 holds", held_text(), ","};
    if (invalidate_running) text = {text, " an invalidate is running,"};
    if (write_busy || read_busy) text = {text, " a register access is waiting,"};
    text = {text, $sformatf(" %0d fill credits in hand", credits)};
    return text;
  endfunction

  function automatic void end_invalidate(string how);
    if (held_count() != 0) begin
      fail($sformatf("invalidate ended (%s) while the L1 holds a request:%s", how, held_text()));
    end
    close_invalidate();
  endfunction

  function automatic void close_invalidate();
    invalidate_running = 1'b0;
    invalidate_written = 1'b0;
    invalidate_responded = 1'b0;
    resource_base = shadow_resource_base;
    sampler_base = shadow_sampler_base;
    answered.delete();
  endfunction

  // a read's value is taken between its address and its response, so only a request that the
  // L1 took before the address and still holds is sure to have been held when STATUS was read
  function automatic void check_status();
    if (!invalidate_running || !invalidate_responded || read_address_cycle <= invalidate_response_cycle) begin
      return;
    end
    if (!read_value[0]) begin
      for (int index = 0; index < 32; index++) begin
        foreach (held[index][entry]) begin
          if (held[index][entry].since < read_address_cycle) begin
            fail($sformatf("invalidate ended (STATUS[0] read 0, address taken at cycle %0d) while the L1 holds request %s for %h, taken at cycle %0d",
                           read_address_cycle, id_text(5'(index)), held[index][entry].address, held[index][entry].since));
          end
        end
      end
      close_invalidate();
    end
  endfunction

  // drivers, half a cycle after each edge
  always @(negedge clk) begin
    axi_phase <= ~axi_phase;

    hw_valid <= offering;
    hw_resource <= {16{offer.resource}};
    hw_sampler <= {16{offer.sampler}};
    hw_mask <= 16'hFFFF;
    hw_tag <= offer.tag;
    rec_ready <= 1'b1;
    miss_ready <= l1_ready;

    // an early fill keeps its edge, and answers wait for a free cycle and a credit
    fill_valid <= 1'b0;
    if (!in_reset) begin
      if (early_fills.size() != 0 && early_fills[0].due == cycle + 1) begin
        if (credits == 0) begin
          fail("early fill due with no credit in hand");
        end else begin
          fill_valid <= 1'b1;
          fill_id <= early_fills[0].id;
          fill_data <= early_fills[0].data;
        end
        void'(early_fills.pop_front());
      end else if (same_edge && !priming && l1_ready && miss_valid && credits > 0) begin
        fill_valid <= 1'b1;
        fill_id <= miss_id;
        fill_data <= heap_line(miss_addr);
      end else if (answers.size() != 0 && answers[0].due <= cycle + 1 && credits > 0) begin
        fill_valid <= 1'b1;
        fill_id <= answers[0].id;
        fill_data <= heap_line(answers[0].address);
        void'(answers.pop_front());
      end
    end

    axi_awvalid <= write_busy && !write_address_done;
    axi_awaddr <= write_address;
    axi_wvalid <= write_busy && !write_data_done;
    axi_wdata <= write_value;
    axi_wstrb <= 4'hF;
    axi_bready <= 1'b1;
    axi_arvalid <= read_busy && !read_address_done;
    axi_araddr <= read_address;
    axi_rready <= 1'b1;
  end

  // scenario steps run a third of a cycle after each edge, between the monitor and the drivers
  task automatic step();
    @(posedge clk);
    #0.4;
    if (deadline > 0 && cycle > deadline) begin
      fail($sformatf("time-out: the case passed %0d cycles,%s", case_limit, pending_text()));
      finish_run();
    end
  endtask

  task automatic wait_edges(int count);
    repeat (count) step();
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value, logic [1:0] response = 2'd0);
    write_address = address;
    write_value = value;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_done = 1'b0;
    write_busy = 1'b1;
    while (!write_done) step();
    write_busy = 1'b0;
    if (write_response !== response) begin
      fail($sformatf("write of %h to %h answered %0d, expected %0d", value, address, write_response, response));
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    read_address = address;
    read_address_done = 1'b0;
    read_done = 1'b0;
    read_busy = 1'b1;
    while (!read_done) step();
    read_busy = 1'b0;
    value = read_value;
    if (read_response !== 2'd0) begin
      fail($sformatf("read of %h answered %0d", address, read_response));
    end
  endtask

  task automatic write_bases(logic [47:0] resource, logic [47:0] sampler);
    register_write(REG_RESOURCE_BASE_LO, resource[31:0]);
    register_write(REG_RESOURCE_BASE_HI, {16'd0, resource[47:32]});
    register_write(REG_SAMPLER_BASE_LO, sampler[31:0]);
    register_write(REG_SAMPLER_BASE_HI, {16'd0, sampler[47:32]});
    shadow_resource_base = resource;
    shadow_sampler_base = sampler;
  endtask

  task automatic start_invalidate();
    invalidate_written = 1'b1;
    invalidate_running = 1'b1;
    register_write(REG_COMMAND, 32'd1);
  endtask

  task automatic poll_invalidate();
    logic [31:0] status;
    do begin
      register_read(REG_STATUS, status);
    end while (status[0]);
  endtask

  task automatic send(halfwave_t halfwave);
    offer = halfwave;
    offering = 1'b1;
    while (offering) step();
  endtask

  task automatic reset_block(int low_edges);
    in_reset = 1'b1;
    rst_n = 1'b0;
    offering = 1'b0;
    l1_ready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    wait_edges(low_edges);
    expected.delete();
    answers.delete();
    early_fills.delete();
    credit_due.delete();
    answered.delete();
    line_names.delete();
    for (int index = 0; index < 32; index++) begin
      held[index].delete();
      answered_at[index] = -10;
    end
    credits = FILL_CREDITS;
    fills_sent = 0;
    fills_unheld = 0;
    requests_taken = 0;
    last_miss_waiting = 1'b0;
    invalidate_written = 1'b0;
    invalidate_responded = 1'b0;
    invalidate_running = 1'b0;
    resource_base = '0;
    sampler_base = '0;
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    step();
    while (!hw_ready) step();
  endtask

  task automatic settle();
    while (expected.size() != 0 || answers.size() != 0 || held_count() != 0 || early_fills.size() != 0
           || credits != FILL_CREDITS || miss_valid || offering) begin
      step();
    end
    wait_edges(12);
  endtask

  // one case, from reset to the counter reads
  task automatic run_case(int early);
    halfwave_t   prime;
    halfwave_t   first;
    halfwave_t   other;
    halfwave_t   again;
    logic [19:0] prime_resource;
    logic [11:0] prime_sampler;
    logic [47:0] first_line;
    int          edge_zero;
    int          last_early;
    int          taken_before;
    logic [31:0] value;

    case_name = $sformatf("%s slot, bank %0d, early fills %s, spacing %0d%s%s", slot, bank,
                          early < 0 ? "none" : $sformatf("from edge %0d", early), spacing,
                          same_edge ? ", fills at the taking edge" : "", invalidate ? ", invalidate" : "");
    reset_block(6);
    deadline = cycle + case_limit;

    write_bases(FIRST_RESOURCE_BASE, FIRST_SAMPLER_BASE);
    start_invalidate();
    poll_invalidate();

    // descriptors in sets 0, 1 and 4 of the bank, sampler states in sets 3, 6 and 25
    prime_resource = 20'h0C100 | 20'(bank);
    prime_sampler = 12'h803;
    prime = '{prime_resource, prime_sampler, 7'h11, "P"};
    if (slot == "sampler") begin
      first = '{prime_resource, 12'h2A6, 7'h22, "A"};
      other = '{prime_resource, 12'h4B9, 7'h33, "B"};
    end else begin
      first = '{20'h5A508 | 20'(bank), prime_sampler, 7'h22, "A"};
      other = '{20'h6B620 | 20'(bank), prime_sampler, 7'h33, "B"};
    end
    again = '{first.resource, first.sampler, 7'h44, "C"};

    // prime the bank's lines with the L1 answering at once
    l1_ready = 1'b1;
    priming = 1'b1;
    send(prime);
    settle();
    l1_ready = 1'b0;
    priming = 1'b0;
    wait_edges(4);

    // the first miss, accepted at edge zero
    while (!hw_ready) step();
    offer = first;
    offering = 1'b1;
    edge_zero = cycle + 1;
    first_line = slot == "sampler" ? sampler_address(first.sampler) : descriptor_address(first.resource);
    last_early = edge_zero;
    if (early >= 0) begin
      for (int index = 0; index < 4; index++) begin
        early_t fill;
        fill.id = {3'(bank), 2'(index)};
        fill.data = heap_line(first_line);
        fill.due = edge_zero + early + index;
        early_fills.push_back(fill);
      end
      last_early = edge_zero + early + 3;
    end
    step();
    if (offering || accepted_at != edge_zero) begin
      fail($sformatf("half-wave A not accepted at edge zero (cycle %0d) with the input open", edge_zero));
      while (offering) step();
    end

    // the second miss
    if (second) begin
      while (cycle + 1 < last_early + spacing) step();
      send(other);
    end

    if (invalidate) begin
      write_bases(SECOND_RESOURCE_BASE, SECOND_SAMPLER_BASE);
    end

    while (cycle < last_early) step();
    wait_edges(open_edges);
    taken_before = requests_taken;
    l1_ready = 1'b1;

    if (invalidate) begin
      while (requests_taken == taken_before) step();
      wait_edges(20);
      start_invalidate();
      offer = again;
      offering = 1'b1;
      poll_invalidate();
      while (offering) step();
    end

    settle();

    // every fill that came for an ID the L1 did not hold is dropped and counted
    register_read(REG_FILL_COUNT, value);
    if (value != 32'(fills_sent)) begin
      fail($sformatf("FILL_COUNT reads %0d after %0d fills", value, fills_sent));
    end
    register_read(REG_FILL_DROP_COUNT, value);
    if (value != 32'(fills_unheld)) begin
      fail($sformatf("FILL_DROP_COUNT reads %0d, but %0d fills came with an ID that the L1 did not hold", value, fills_unheld));
    end
    deadline = 0;
  endtask

  initial begin
    if (!$value$plusargs("slot=%s", slot)) slot = "resource";
    if (!$value$plusargs("bank=%d", bank)) bank = 2;
    if ($value$plusargs("early=%d", early_from)) begin
      early_to = early_from;
    end else begin
      if (!$value$plusargs("early_from=%d", early_from)) early_from = 0;
      if (!$value$plusargs("early_to=%d", early_to)) early_to = 12;
    end
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 10;
    second = !$test$plusargs("no_second");
    if (!$value$plusargs("open=%d", open_edges)) open_edges = 12;
    invalidate = $test$plusargs("invalidate");
    same_edge = $test$plusargs("same_edge");
    if (!$value$plusargs("answer=%d", answer_edges)) answer_edges = invalidate ? 300 : 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case_limit=%d", case_limit)) case_limit = invalidate ? 2000 : 800;
    if (slot != "resource" && slot != "sampler") begin
      $display("ERROR at cycle 0: +slot=%s is neither resource nor sampler", slot);
      errors++;
      finish_run();
    end
    run_limit = 100 + (early_to - early_from + 1) * case_limit;

    cycle = 0;
    errors = 0;
    deadline = 0;
    offering = 1'b0;
    offer = '{20'd0, 12'd0, 7'd0, ""};
    l1_ready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    in_reset = 1'b1;
    rst_n = 1'b0;

    // the TAP is held in reset throughout, from two tck edges before rst_n first rises
    trst_n = 1'b0;
    wait_edges(80);

    for (int early = early_from; early <= early_to; early++) begin
      run_case(early);
    end
    case_name = "";
    finish_run();
  end

endmodule
