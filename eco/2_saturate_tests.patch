--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=edges",
       "+test=partial",
       "+test=stalls +seed=1",
-      "+test=stalls +seed=2 +case=partial",
+      "+test=stalls +seed=2 +case=saturate +regfile_preset_addr=34 +regfile_preset_write=4 +regfile_preset_data=80000a8c7ffff573 +regfile_expect=000016c9:800008ff7fffffff,00000392:80002bcf7fffffff,ffffde45:80001d2d7fffe352,fffff996:800000007fffe238",
       "+test=stream_errors",
       "+test=core_reset",
       "+test=ring_reset",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -4,6 +4,7 @@
 import argparse
 import random
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
@@ -22,6 +23,25 @@
     "small": (505, [Config(8, 8, 16, 16, 8, True)]),
 }
 
+# Saturation case
+# The layers of the partial case, with the word of pixel 17, half 0 of the
+# first tile replaced after slice 3 through the register file's model. Its
+# even lanes start near the upper limit and its odd lanes near the lower one.
+# On each side one lane ends past the limit, one passes it and comes back, and
+# the others stay inside. Output channels 0 and 1 take a bias at the far end of
+# the output stage's range, so that their outputs at that pixel show the
+# range's ends exactly.
+SATURATE_MARGIN = 2700
+SATURATE_WORD = dict(tile=0, pixel=17, half=0, slice=3)
+PRESET_CASES = {
+    "saturate": (CASES["partial"][0], CASES["partial"][1], {
+        0: [model.Preset(lanes=(0, 2, 4, 6), value=model.SUM_MAX - SATURATE_MARGIN, **SATURATE_WORD),
+            model.Preset(lanes=(1, 3, 5, 7), value=model.SUM_MIN + SATURATE_MARGIN, **SATURATE_WORD)],
+    }, {
+        0: {0: model.OUTPUT_SUM_MIN, 1: model.OUTPUT_SUM_MAX},
+    }),
+}
+
 
 class Source:
     # Draw only through getrandbits, whose sequence for a given seed does not change between Python releases
@@ -186,7 +206,118 @@
     return stages, zeros
 
 
-def build_case(seed, configs, log=print):
+def preset_plusargs(configs, index, presets):
+    # The model presets lanes, the register file whole words: even lanes in bits
+    # [31:0] and odd lanes in bits [63:32] of each of the four macros
+    words = {(preset.tile, preset.pixel, preset.half, preset.slice) for preset in presets}
+    if len(words) != 1:
+        raise ValueError("the register file's model presets one word, so every preset must name the same word")
+    tile, pixel, half, slice_index = words.pop()
+    values = [None] * model.LANES
+    for preset in presets:
+        for lane in preset.lanes:
+            if values[lane] is not None:
+                raise ValueError(f"lane {lane} preset twice")
+            values[lane] = preset.value
+    if None in values or len(set(values[0::2])) != 1 or len(set(values[1::2])) != 1:
+        raise ValueError("a preset word needs one value in every even lane and one in every odd lane")
+    data = ((values[1] & 0xFFFFFFFF) << 32) | (values[0] & 0xFFFFFFFF)
+
+    # Count the writes of the word up to the preset one, in every earlier tile
+    # that holds the pixel and half, the last slice of each not written back
+    row, col = divmod(pixel, model.TILE_SIZE)
+    writes = 0
+    for layer, config in enumerate(configs[:index + 1]):
+        for number, (_, _, w, h) in enumerate(config.tiles()):
+            if layer == index and number == tile:
+                break
+            if row < h and col < w and half < config.cout // model.LANES:
+                writes += model.slice_count(config) - 1
+    writes += slice_index + 1
+    return f"+regfile_preset_addr={2 * pixel + half} +regfile_preset_write={writes} +regfile_preset_data={data:016x}"
+
+
+def expect_plusarg(config, weights, depthwise, presets, log):
+    # The sums written after a slice are those of the layer cut after that
+    # slice, because the model accumulates the channels in slice order
+    preset = presets[0]
+    if preset.slice + 1 >= model.slice_count(config) - 1:
+        raise ValueError("the slice after the preset must be written back, so that the register file sees its word")
+    tile_x, tile_y, _, _ = config.tiles()[preset.tile]
+    row, col = divmod(preset.pixel, model.TILE_SIZE)
+    y, x = model.TILE_SIZE * tile_y + row, model.TILE_SIZE * tile_x + col
+    first = model.LANES * preset.half
+
+    def written(slices, cut_presets):
+        cut = replace(config, cexp=model.SLICE_WIDTH * slices)
+        return model.projection_sums(cut, weights, depthwise, cut_presets)[y][x][first:first + model.LANES]
+
+    replaced = written(preset.slice + 1, ())
+    after = written(preset.slice + 2, presets)
+
+    # Pair each macro's replaced low lane with its next word
+    entries = []
+    for macro in range(model.LANES // 2):
+        low, high = 2 * macro, 2 * macro + 1
+        key = replaced[low] & 0xFFFFFFFF
+        word = ((after[high] & 0xFFFFFFFF) << 32) | (after[low] & 0xFFFFFFFF)
+        log(f"    macro {macro} replaces a word with low lane {key:08x}, then writes {word:016x}")
+        entries.append(f"{key:08x}:{word:016x}")
+
+    # Refuse keys that don't tell the macros apart, and a word without both limits
+    if len({entry.split(":")[0] for entry in entries}) != len(entries):
+        raise ValueError("the replaced low lanes must differ between the macros")
+    if model.SUM_MAX not in after or model.SUM_MIN not in after:
+        raise ValueError("the word written after the preset must hold both limits, so that their values are checked")
+    return "+regfile_expect=" + ",".join(entries)
+
+
+def check_presets(config, weights, image, presets, biases, result, log):
+    # Sort the lanes by the sum that the preset and the later slices give
+    # without a limit: past the limit and back, past it at the end, or inside
+    cleared = [replace(preset, value=0) for preset in presets]
+    later = model.run_layer(config, weights, image, cleared).projection_sums
+    tile_x, tile_y, _, _ = config.tiles()[presets[0].tile]
+    row, col = divmod(presets[0].pixel, model.TILE_SIZE)
+    y, x = model.TILE_SIZE * tile_y + row, model.TILE_SIZE * tile_x + col
+    wrapped = [[list(pixel) for pixel in sums_row] for sums_row in result.projection_sums]
+    for preset in presets:
+        for lane in preset.lanes:
+            channel = model.LANES * preset.half + lane
+            wrapped[y][x][channel] = model.signed(preset.value + later[y][x][channel], 32)
+    wrapped_output = model.output_stage(config, weights, wrapped, image)
+
+    for preset in presets:
+        side = "high" if preset.value > 0 else "low"
+        lanes = {"saturate and come back": [], "saturate at the end": [], "stay inside": []}
+        for lane in preset.lanes:
+            channel = model.LANES * preset.half + lane
+            free = preset.value + later[y][x][channel]
+            if not model.SUM_MIN <= free <= model.SUM_MAX:
+                lanes["saturate at the end"].append(lane)
+            elif result.projection_sums[y][x][channel] != free:
+                lanes["saturate and come back"].append(lane)
+            else:
+                lanes["stay inside"].append(lane)
+        shown = [lane for lane in preset.lanes
+                 if wrapped_output[y][x][model.LANES * preset.half + lane] != result.output[y][x][model.LANES * preset.half + lane]]
+        log(f"    preset {preset.value} after slice {preset.slice}, {side}: "
+            + ", ".join(f"lanes {found} {kind}" for kind, found in lanes.items())
+            + f"; a wrapping sum would change the outputs of lanes {shown}")
+        if not all(lanes.values()) or not shown:
+            raise ValueError(f"the {side} preset must give lanes of every kind, and outputs that show the saturation")
+
+    # The output must stay off the INT8 clamp, so that a sum one off the range's end would show
+    for channel in biases:
+        value = result.output[y][x][channel]
+        log(f"    output channel {channel} at the preset pixel: {value}")
+        if not -128 < value < 127:
+            raise ValueError(f"output channel {channel} at the preset pixel is clamped to {value}")
+
+
+def build_case(seed, configs, log=print, presets=None, biases=None):
+    presets = presets or {}
+    biases = biases or {}
     source = Source(seed)
     meta = [len(configs)]
     registers = []
@@ -195,6 +326,10 @@
     for index, config in enumerate(configs):
         image, weights = make_layer(config, source)
 
+        # Put the chosen output biases at an end of the range, with unit scale
+        for channel, bias in biases.get(index, {}).items():
+            weights.output_records[channel] = Record(bias, 1, 0, weights.output_records[channel].act_max)
+
         # Encode the tables with junk in every ignored field and unused word
         fill = source.bits
         tables = (
@@ -208,7 +343,7 @@
         # Compute the expected output from the table words as sent
         lengths = (model.expansion_length(config), model.depthwise_length(config), model.projection_length(config))
         decoded = model.decode_tables(config, *(table[:length] for table, length in zip(tables, lengths)))
-        result = model.run_layer(config, decoded, image)
+        result = model.run_layer(config, decoded, image, presets.get(index, ()))
         layer_out = model.output_beats(config, result.output)
 
         meta += [len(table_beats), len(tile_beats), len(config.tiles()), len(layer_out)]
@@ -224,6 +359,11 @@
         for stage, (low, high, total) in stages.items():
             log(f"    {stage:9s} clamped low {low / total:6.1%} high {high / total:6.1%} zero {zeros[stage] / total:6.1%}"
                 f" of {total}")
+        if index in presets:
+            plusargs = preset_plusargs(configs, index, presets[index])
+            check_presets(config, decoded, image, presets[index], biases.get(index, {}), result, log)
+            plusargs += " " + expect_plusarg(config, decoded, result.depthwise, presets[index], log)
+            log(f"  plusargs {plusargs}")
 
     return {
         "meta.hex": [f"{value:08x}" for value in meta],
@@ -242,14 +382,19 @@
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench cases.")
     parser.add_argument("--out", type=Path, default=DEFAULT_OUT, help="folder that receives one folder per case")
-    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (all by default)")
+    parser.add_argument("cases", nargs="*", default=list(CASES) + list(PRESET_CASES),
+                        help="cases to write (all by default)")
     args = parser.parse_args()
     for name in args.cases:
-        if name not in CASES:
+        if name not in CASES and name not in PRESET_CASES:
             parser.error(f"unknown case {name}")
         print(f"{name}:", flush=True)
-        seed, configs = CASES[name]
-        files = build_case(seed, configs)
+        if name in PRESET_CASES:
+            seed, configs, presets, biases = PRESET_CASES[name]
+            files = build_case(seed, configs, presets=presets, biases=biases)
+        else:
+            seed, configs = CASES[name]
+            files = build_case(seed, configs)
         write_case(args.out / name, files)
         print(f"  wrote {args.out / name} ({len(files['in.hex'])} beats in, {len(files['out.hex'])} out)",
               flush=True)
--- a/sim/fakeregfile_128x64.sv
+++ b/sim/fakeregfile_128x64.sv
@@ -14,10 +14,166 @@
 
   logic [63:0] memory [128];
 
+  // Preset of one written word
+  // +regfile_preset_addr, +regfile_preset_write and +regfile_preset_data
+  // replace the data of one write to one address, counted from 1. Every
+  // instance takes the same plusargs, so that a run keys on no instance name
+  // and behaves the same on a netlist.
+  int preset_addr;
+  int preset_write;
+  logic [63:0] preset_data;
+  int writes_seen = 0;
+  bit preset_done = 1'b0;
+  localparam int QUIET_PERIODS = 8;
+  real period_ns;
+  realtime quiet_time;
+  realtime last_write = 0;
+  logic counting = 1'b0;
+
+  // Check of the word written after the preset
+  // +regfile_expect=KEY:WORD,... holds one entry for each macro. KEY is the low
+  // lane of the word that the preset replaces and WORD the whole word of the
+  // next write to that address. The macros take the same plusargs, so each one
+  // finds its own entry by the data it was about to write. The low lane alone
+  // tells the macros apart and keeps the run's name within a file name.
+  localparam int EXPECT_MAX = 8;
+  string expect_text;
+  int expect_count;
+  logic [31:0] expect_key [EXPECT_MAX];
+  logic [63:0] expect_word [EXPECT_MAX];
+  int expect_entry = -1;
+  bit expect_done = 1'b0;
+
+  initial begin
+    preset_addr = -1;
+    preset_write = 0;
+    preset_data = '0;
+
+    // Take the clock period as the testbench does
+    period_ns = 0.943;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    quiet_time = (QUIET_PERIODS - 0.5) * period_ns * 1ns;
+
+    if ($value$plusargs("regfile_preset_addr=%d", preset_addr)) begin
+      if (!$value$plusargs("regfile_preset_write=%d", preset_write)
+          || !$value$plusargs("regfile_preset_data=%h", preset_data)
+          || preset_addr < 0 || preset_addr > 127 || preset_write < 1) begin
+        $error("regfile preset: +regfile_preset_addr needs an address of 0 to 127, +regfile_preset_write from 1 and +regfile_preset_data");
+        preset_addr = -1;
+      end
+    end
+
+    // Read the expected words
+    expect_count = 0;
+    if ($value$plusargs("regfile_expect=%s", expect_text)) begin
+      if (preset_addr < 0)
+        $error("regfile expect: +regfile_expect needs a valid preset");
+      read_expected();
+    end
+  end
+
+  // Split KEY:WORD entries, refusing any other spelling and a repeated key
+  function automatic void read_expected();
+    int start;
+    string entry;
+    start = 0;
+    for (int i = 0; i <= expect_text.len(); i++) begin
+      if (i < expect_text.len() && expect_text[i] != ",")
+        continue;
+      entry = expect_text.substr(start, i - 1);
+      start = i + 1;
+      if (expect_count == EXPECT_MAX
+          || $sscanf(entry, "%h:%h", expect_key[expect_count], expect_word[expect_count]) != 2
+          || $sformatf("%h:%h", expect_key[expect_count], expect_word[expect_count]) != entry
+          || entry_of(expect_key[expect_count]) >= 0) begin
+        $error("regfile expect: entry '%s' must be KEY:WORD in 8 and 16 hex digits with a key of its own, at most %0d of them",
+               entry, EXPECT_MAX);
+        return;
+      end
+      expect_count++;
+    end
+  endfunction
+
+  function automatic int entry_of(logic [31:0] key);
+    for (int i = 0; i < expect_count; i++)
+      if (key === expect_key[i])
+        return i;
+    return -1;
+  endfunction
+
+  // Start counting at the first write that comes eight clock periods or more
+  // after the write before it, or after time zero. The registers ahead of the
+  // write port hold any value at power-up until the reset acts, and a write
+  // taken then must not count. The gap is measured in time, because a gated
+  // wclk has no edge without a write. Write edges lie whole periods apart, so
+  // the gap is compared half a period short to stay clear of rounding.
+  function automatic bit armed();
+    return counting || $realtime - last_write >= quiet_time;
+  endfunction
+
+  always_ff @(posedge wclk) begin
+    if (wen_in !== 1'b0) begin
+      if (armed())
+        counting <= 1'b1;
+      last_write <= $realtime;
+    end
+  end
+
+  // Replace the data of the chosen write
+  // Every block reads the state as it was before the edge, through these
+  // functions, whatever order the blocks run in.
+  function automatic bit preset_now();
+    return preset_addr >= 0 && armed() && int'(waddr_in) == preset_addr && writes_seen + 1 == preset_write;
+  endfunction
+
+  function automatic logic [63:0] write_word();
+    return preset_now() ? preset_data : wdata_in;
+  endfunction
+
+  always_ff @(posedge wclk) begin
+    if (wen_in === 1'b1 && preset_addr >= 0 && armed() && int'(waddr_in) == preset_addr) begin
+      writes_seen <= writes_seen + 1;
+      if (preset_now()) begin
+        preset_done <= 1'b1;
+        $display("%11.3f ns  regfile preset: write %0d of word %0d takes %h in place of %h",
+                 $realtime, preset_write, preset_addr, preset_data, wdata_in);
+      end
+
+      // Pick this macro's entry by the replaced word
+      if (preset_now() && expect_count > 0) begin
+        expect_entry <= entry_of(wdata_in[31:0]);
+        if (entry_of(wdata_in[31:0]) < 0)
+          $error("regfile expect: write %0d of word %0d replaces %h, whose low lane matches no +regfile_expect key",
+                 preset_write, preset_addr, wdata_in);
+      end
+
+      // Compare the next write with the entry
+      if (writes_seen == preset_write && expect_count > 0) begin
+        expect_done <= 1'b1;
+        if (expect_entry < 0)
+          $error("regfile expect: write %0d of word %0d has no entry to check against", preset_write + 1, preset_addr);
+        else if (wdata_in !== expect_word[expect_entry])
+          $error("regfile expect: write %0d of word %0d is %h, expected %h (entry %0d)",
+                 preset_write + 1, preset_addr, wdata_in, expect_word[expect_entry], expect_entry);
+        else
+          $display("%11.3f ns  regfile expect: write %0d of word %0d is %h as expected (entry %0d)",
+                   $realtime, preset_write + 1, preset_addr, wdata_in, expect_entry);
+      end
+    end
+  end
+
+  // Fail a run that ends before the preset or the checked write
+  final begin
+    if (preset_addr >= 0 && !preset_done)
+      $error("regfile preset: the run ended before write %0d of word %0d", preset_write, preset_addr);
+    if (expect_count > 0 && !expect_done)
+      $error("regfile expect: the run ended before write %0d of word %0d", preset_write + 1, preset_addr);
+  end
+
   // Store the masked bits of a written word
   always_ff @(posedge wclk) begin
     if (wen_in)
-      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
+      memory[waddr_in] <= (write_word() & wmask_in) | (memory[waddr_in] & ~wmask_in);
   end
 
   // Read, else hold the last word
--- a/tb/pisolite_npu_tb.sv
+++ b/tb/pisolite_npu_tb.sv
@@ -486,11 +486,22 @@
     return int'(in_mem[packet_first[layer][packet]][15:0]);
   endfunction
 
+  // Read the cases beside this file's folder. The patched copy keeps cases of
+  // its own, and sign-off runs the bench from the project's root.
+  function automatic string case_root();
+    string path;
+    path = `__FILE__;
+    for (int i = path.len() - 1; i >= 0; i--)
+      if (path[i] == "/")
+        return {path.substr(0, i), "../tests/cases/"};
+    return "../tests/cases/";
+  endfunction
+
   task automatic load_case(string name);
     string folder;
     int in_at;
     int out_at;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root(), name, "/"};
     foreach (meta[i])
       meta[i] = '1;
     $readmemh({folder, "meta.hex"}, meta);
--- /dev/null
+++ b/tests/unit/npu_psum_tb.sv
@@ -0,0 +1,415 @@
+// Partial-sum store unit test
+
+`timescale 1ns / 1ps
+
+module npu_psum_tb;
+
+  import npu_pkg::*;
+
+  localparam logic [31:0] SUM_MAX = 32'h7FFF_FFFF;
+  localparam logic [31:0] SUM_MIN = 32'h8000_0000;
+  localparam int OPERAND_MAX = (1 << (PROJECT_SUM_WIDTH - 1)) - 1;
+  localparam int OPERAND_MIN = -(1 << (PROJECT_SUM_WIDTH - 1));
+  localparam int READ_TO_WRITE_LIMIT = 4;
+  localparam int ERRORS_SHOWN = 20;
+
+  logic                           clk = 1'b0;
+  logic                           reset = 1'b1;
+  logic                           scan_en = 1'b0;
+  logic                           request_valid = 1'b0;
+  logic [5:0]                     request_pixel = '0;
+  logic                           request_half = 1'b0;
+  logic                           request_first = 1'b0;
+  logic                           request_last = 1'b0;
+  logic [8*PROJECT_SUM_WIDTH-1:0] product_sum = '0;
+  logic                           final_valid;
+  logic [5:0]                     final_pixel;
+  logic                           final_half;
+  logic [8*PSUM_WIDTH-1:0]        final_sum;
+
+  npu_psum dut (.*);
+
+  always #5 clk = ~clk;
+
+  // One accumulate as the bench expects it
+  typedef struct {
+    string       label;
+    logic [6:0]  addr;
+    bit          first;
+    bit          last;
+    longint      request_cycle;
+    logic [31:0] stored [8];
+    int          operand [8];
+    logic [31:0] result [8];
+  } access_t;
+
+  access_t expected_writes [$];
+  access_t expected_finals [$];
+  logic [31:0] shadow [128][8];
+  logic [8*PROJECT_SUM_WIDTH-1:0] operand_at [longint];
+  longint cycle = 0;
+  longint read_cycle [4][128];
+  int errors = 0;
+  int writes_checked = 0;
+  int finals_checked = 0;
+  int saturations_seen = 0;
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors <= ERRORS_SHOWN)
+      $display("FAIL %s", message);
+  endfunction
+
+  // Reference: the exact sum, limited to the signed 32-bit range
+  function automatic logic [31:0] saturated_sum(logic [31:0] stored, int operand);
+    longint sum;
+    sum = longint'($signed(stored)) + longint'(operand);
+    if (sum > longint'($signed(SUM_MAX)))
+      return SUM_MAX;
+    if (sum < longint'($signed(SUM_MIN)))
+      return SUM_MIN;
+    return sum[31:0];
+  endfunction
+
+  // Reference: the final sum for the output stage, limited to -2^23 .. 2^23 - 1
+  function automatic logic [31:0] limited_sum(logic [31:0] value);
+    if ($signed(value) > $signed(32'h007f_ffff))
+      return 32'h007f_ffff;
+    if ($signed(value) < $signed(32'hff80_0000))
+      return 32'hff80_0000;
+    return value;
+  endfunction
+
+  function automatic string signed_text(int value);
+    return value < 0 ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
+  endfunction
+
+  // Macro pins, as the register file model sees them
+  logic        pin_ren [4];
+  logic [6:0]  pin_raddr [4];
+  logic        pin_wen [4];
+  logic [6:0]  pin_waddr [4];
+  logic [63:0] pin_wdata [4];
+
+  for (genvar m = 0; m < 4; m++) begin : g_pins
+    assign pin_ren[m] = dut.g_ram[m].u_ram.u_macro.ren_in;
+    assign pin_raddr[m] = dut.g_ram[m].u_ram.u_macro.raddr_in;
+    assign pin_wen[m] = dut.g_ram[m].u_ram.u_macro.wen_in;
+    assign pin_waddr[m] = dut.g_ram[m].u_ram.u_macro.waddr_in;
+    assign pin_wdata[m] = dut.g_ram[m].u_ram.u_macro.wdata_in;
+  end
+
+  // Write a word straight into the four macros and the bench's copy
+  task automatic set_word(logic [6:0] addr, logic [31:0] lanes [8]);
+    dut.g_ram[0].u_ram.u_macro.memory[addr] = {lanes[1], lanes[0]};
+    dut.g_ram[1].u_ram.u_macro.memory[addr] = {lanes[3], lanes[2]};
+    dut.g_ram[2].u_ram.u_macro.memory[addr] = {lanes[5], lanes[4]};
+    dut.g_ram[3].u_ram.u_macro.memory[addr] = {lanes[7], lanes[6]};
+    shadow[addr] = lanes;
+  endtask
+
+  function automatic logic [63:0] macro_word(int m, logic [6:0] addr);
+    case (m)
+      0: return dut.g_ram[0].u_ram.u_macro.memory[addr];
+      1: return dut.g_ram[1].u_ram.u_macro.memory[addr];
+      2: return dut.g_ram[2].u_ram.u_macro.memory[addr];
+      default: return dut.g_ram[3].u_ram.u_macro.memory[addr];
+    endcase
+  endfunction
+
+  // Count edges; a request driven before edge N is sampled at cycle N
+  always @(posedge clk)
+    cycle <= cycle + 1;
+
+  // Present each request's product sums two edges after the request, junk otherwise
+  always @(negedge clk) begin
+    if (operand_at.exists(cycle)) begin
+      product_sum = operand_at[cycle];
+      operand_at.delete(cycle);
+    end else begin
+      product_sum = {$urandom, $urandom, $urandom, $urandom, $urandom};
+    end
+  end
+
+  // Check every read, write and final sum at the macro pins and the outputs
+  always @(posedge clk) begin
+    access_t access;
+    logic [63:0] expected_word;
+    longint gap;
+    for (int m = 0; m < 4; m++)
+      if (pin_ren[m] === 1'b1)
+        read_cycle[m][pin_raddr[m]] = cycle;
+
+    if (pin_wen[0] === 1'b1 || pin_wen[1] === 1'b1 || pin_wen[2] === 1'b1 || pin_wen[3] === 1'b1) begin
+      if (expected_writes.size() == 0) begin
+        fail($sformatf("unexpected write of word %0d at cycle %0d", pin_waddr[0], cycle));
+      end else begin
+        access = expected_writes.pop_front();
+        writes_checked++;
+        for (int m = 0; m < 4; m++) begin
+          expected_word = {access.result[2 * m + 1], access.result[2 * m]};
+          if (pin_wen[m] !== 1'b1 || pin_waddr[m] !== access.addr) begin
+            fail($sformatf("%s: macro %0d write enable %b address %0d, expected a write of word %0d",
+                           access.label, m, pin_wen[m], pin_waddr[m], access.addr));
+            continue;
+          end
+          for (int half = 0; half < 2; half++)
+            if (pin_wdata[m][32 * half +: 32] !== expected_word[32 * half +: 32])
+              fail($sformatf("%s: word %0d lane %0d written %h, expected %h (stored %h, operand %s)",
+                             access.label, access.addr, 2 * m + half, pin_wdata[m][32 * half +: 32],
+                             expected_word[32 * half +: 32], access.stored[2 * m + half],
+                             signed_text(access.operand[2 * m + half])));
+          gap = cycle - read_cycle[m][access.addr];
+          if (access.first && read_cycle[m][access.addr] >= access.request_cycle)
+            fail($sformatf("%s: word %0d read at cycle %0d on the first slice, which clears it",
+                           access.label, access.addr, read_cycle[m][access.addr]));
+          if (!access.first && (read_cycle[m][access.addr] < access.request_cycle || gap < 1 || gap > READ_TO_WRITE_LIMIT))
+            fail($sformatf("%s: word %0d written at cycle %0d, %0d cycles after its read, not 1 to %0d",
+                           access.label, access.addr, cycle, gap, READ_TO_WRITE_LIMIT));
+        end
+      end
+    end
+
+    if (final_valid === 1'b1) begin
+      if (expected_finals.size() == 0) begin
+        fail($sformatf("unexpected final sum of pixel %0d half %0d at cycle %0d", final_pixel, final_half, cycle));
+      end else begin
+        access = expected_finals.pop_front();
+        finals_checked++;
+        if ({final_pixel, final_half} !== access.addr)
+          fail($sformatf("%s: final sum for pixel %0d half %0d, expected word %0d",
+                         access.label, final_pixel, final_half, access.addr));
+        for (int i = 0; i < 8; i++)
+          if (final_sum[32 * i +: 32] !== limited_sum(access.result[i]))
+            fail($sformatf("%s: final sum of word %0d lane %0d is %h, expected %h (stored %h, operand %s)",
+                           access.label, access.addr, i, final_sum[32 * i +: 32], limited_sum(access.result[i]),
+                           access.stored[i], signed_text(access.operand[i])));
+        if (access.first && read_cycle[0][access.addr] >= access.request_cycle)
+          fail($sformatf("%s: word %0d read on the first slice, which clears it", access.label, access.addr));
+        if (!access.first && read_cycle[0][access.addr] < access.request_cycle)
+          fail($sformatf("%s: word %0d not read for the last slice", access.label, access.addr));
+      end
+    end
+
+    // Every access completes within eight cycles of its request
+    if (expected_writes.size() != 0 && cycle > expected_writes[0].request_cycle + 8) begin
+      fail($sformatf("%s: no write of word %0d within 8 cycles of its request",
+                     expected_writes[0].label, expected_writes[0].addr));
+      void'(expected_writes.pop_front());
+    end
+    if (expected_finals.size() != 0 && cycle > expected_finals[0].request_cycle + 8) begin
+      fail($sformatf("%s: no final sum of word %0d within 8 cycles of its request",
+                     expected_finals[0].label, expected_finals[0].addr));
+      void'(expected_finals.pop_front());
+    end
+  end
+
+  // Issue one request before the next edge and note what it must give
+  task automatic accumulate(string label, logic [6:0] addr, bit first, bit last, int operand [8]);
+    access_t access;
+    logic [8*PROJECT_SUM_WIDTH-1:0] packed_operands;
+    @(negedge clk);
+    access.label = label;
+    access.addr = addr;
+    access.first = first;
+    access.last = last;
+    access.request_cycle = cycle;
+    for (int i = 0; i < 8; i++) begin
+      access.stored[i] = first ? 32'h0 : shadow[addr][i];
+      access.operand[i] = operand[i];
+      access.result[i] = saturated_sum(access.stored[i], operand[i]);
+      if (longint'($signed(access.stored[i])) + longint'(operand[i]) != longint'($signed(access.result[i])))
+        saturations_seen++;
+      packed_operands[PROJECT_SUM_WIDTH * i +: PROJECT_SUM_WIDTH] = PROJECT_SUM_WIDTH'(operand[i]);
+    end
+    operand_at[cycle + 2] = packed_operands;
+    if (last) begin
+      expected_finals.push_back(access);
+    end else begin
+      expected_writes.push_back(access);
+      shadow[addr] = access.result;
+    end
+    request_valid = 1'b1;
+    request_pixel = addr[6:1];
+    request_half = addr[0];
+    request_first = first;
+    request_last = last;
+    @(posedge clk);
+    #1;
+    request_valid = 1'b0;
+    {request_pixel, request_half, request_first, request_last} = 9'($urandom);
+  endtask
+
+  task automatic drain(string label);
+    int waited;
+    waited = 0;
+    while (expected_writes.size() != 0 || expected_finals.size() != 0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 20) begin
+        fail($sformatf("%s: accesses still open after 20 cycles", label));
+        expected_writes.delete();
+        expected_finals.delete();
+      end
+    end
+    repeat (2) @(posedge clk);
+  endtask
+
+  // Set a word, then add one operand to each lane in a middle or last slice
+  task automatic directed(string label, logic [6:0] addr, bit last, logic [31:0] stored [8], int operand [8]);
+    @(negedge clk);
+    set_word(addr, stored);
+    accumulate(label, addr, 1'b0, last, operand);
+    drain(label);
+  endtask
+
+  function automatic logic [31:0] near_limit();
+    case ($urandom_range(3))
+      0: return SUM_MAX - 32'($urandom_range(2 * OPERAND_MAX));
+      1: return SUM_MIN + 32'($urandom_range(2 * OPERAND_MAX));
+      2: return 32'($signed($urandom_range(2 * OPERAND_MAX)) - OPERAND_MAX);
+      default: return 32'($urandom);
+    endcase
+  endfunction
+
+  function automatic int random_operand();
+    case ($urandom_range(3))
+      0: return OPERAND_MAX;
+      1: return OPERAND_MIN;
+      default: return int'($urandom_range(2 * OPERAND_MAX + 1)) + OPERAND_MIN;
+    endcase
+  endfunction
+
+  initial begin
+    logic [31:0] stored [8];
+    int operand [8];
+    int slices;
+
+    foreach (read_cycle[m, a])
+      read_cycle[m][a] = -1;
+
+    $display("  reset");
+    repeat (4) @(posedge clk);
+    @(negedge clk);
+    reset = 1'b0;
+
+    $display("  filling every word with random sums");
+    for (int a = 0; a < 128; a++) begin
+      foreach (stored[i])
+        stored[i] = $urandom;
+      set_word(7'(a), stored);
+    end
+
+    $display("  saturating at 2^31 - 1");
+    stored = '{SUM_MAX - 100, SUM_MAX, SUM_MAX, SUM_MAX - OPERAND_MAX + 1, 32'h7FFF_0000, SUM_MAX - 1, SUM_MAX - 5, SUM_MAX};
+    operand = '{101, 1, OPERAND_MAX, OPERAND_MAX, OPERAND_MAX, 2, 100, 1};
+    directed("saturate high", 7'd5, 1'b0, stored, operand);
+
+    $display("  just inside 2^31 - 1");
+    stored = '{SUM_MAX - 100, SUM_MAX - OPERAND_MAX, SUM_MAX - 1, SUM_MAX, SUM_MAX - 2, SUM_MAX - OPERAND_MAX - 1, 32'h7FFE_0000, 32'h4000_0000};
+    operand = '{100, OPERAND_MAX, 1, 0, 1, OPERAND_MAX, OPERAND_MAX, OPERAND_MAX};
+    directed("inside high", 7'd6, 1'b0, stored, operand);
+
+    $display("  saturating at -2^31");
+    stored = '{SUM_MIN + 100, SUM_MIN, SUM_MIN, SUM_MIN + OPERAND_MAX, 32'h8001_0000, SUM_MIN + 1, SUM_MIN + 5, SUM_MIN};
+    operand = '{-101, -1, OPERAND_MIN, OPERAND_MIN, OPERAND_MIN, -2, -100, -1};
+    directed("saturate low", 7'd9, 1'b0, stored, operand);
+
+    $display("  just inside -2^31");
+    stored = '{SUM_MIN + 100, SUM_MIN - OPERAND_MIN, SUM_MIN + 1, SUM_MIN, SUM_MIN + 2, SUM_MIN - OPERAND_MIN + 1, 32'h8002_0000, 32'hC000_0000};
+    operand = '{-100, OPERAND_MIN, -1, 0, -1, OPERAND_MIN, OPERAND_MIN, OPERAND_MIN};
+    directed("inside low", 7'd10, 1'b0, stored, operand);
+
+    $display("  mixed signs at both limits");
+    stored = '{SUM_MAX, SUM_MAX, SUM_MIN, SUM_MIN, 32'hFFFF_FFFF, 32'h0000_0001, 32'hFFFF_FFFB, 32'h0000_0000};
+    operand = '{-1, OPERAND_MIN, 1, OPERAND_MAX, 1, -1, 3, OPERAND_MIN};
+    directed("mixed signs", 7'd17, 1'b0, stored, operand);
+
+    // A wrapped sum would return from the other end; a saturated one from the limit
+    $display("  slices after a saturated one");
+    stored = '{SUM_MAX - 3, SUM_MIN + 3, SUM_MAX, SUM_MIN, SUM_MAX - 3, SUM_MIN + 3, 32'h0, 32'h0};
+    operand = '{10, -10, OPERAND_MAX, OPERAND_MIN, 3, -3, 7, -7};
+    directed("saturate, then add", 7'd20, 1'b0, stored, operand);
+    operand = '{-10, 10, OPERAND_MIN, OPERAND_MAX, -1, 1, -7, 7};
+    accumulate("add after saturating", 7'd20, 1'b0, 1'b0, operand);
+    drain("add after saturating");
+
+    $display("  first slice clears the stored word");
+    stored = '{SUM_MAX, SUM_MIN, SUM_MAX, SUM_MIN, 32'hDEAD_BEEF, 32'h1234_5678, SUM_MAX, SUM_MIN};
+    @(negedge clk);
+    set_word(7'd33, stored);
+    operand = '{OPERAND_MAX, OPERAND_MIN, 1, -1, 0, 77, OPERAND_MIN, OPERAND_MAX};
+    accumulate("first slice", 7'd33, 1'b1, 1'b0, operand);
+    drain("first slice");
+
+    $display("  last slice gives final_sum and leaves the word");
+    stored = '{SUM_MAX - 50, SUM_MIN + 50, SUM_MAX - 50, SUM_MIN + 50, SUM_MAX, SUM_MIN, 32'h0000_1000, 32'hFFFF_F000};
+    operand = '{51, -51, 50, -50, OPERAND_MAX, OPERAND_MIN, -5000, 5000};
+    directed("last slice", 7'd64, 1'b1, stored, operand);
+    directed("last slice, odd half", 7'd127, 1'b1, stored, operand);
+
+    // The output stage takes 25 bits, so the final sum stops at -2^23 and 2^23 - 1
+    $display("  final sum at the ends of the output range");
+    stored = '{32'h007F_FFF0, 32'h007F_FFF0, 32'h007F_FFF0, 32'hFF80_0010, 32'hFF80_0010, 32'hFF80_0010, 32'h0100_0000, 32'hFE00_0000};
+    operand = '{15, 16, 17, -16, -17, -15, 0, 0};
+    directed("final range", 7'd70, 1'b1, stored, operand);
+
+    $display("  first and last slice together");
+    stored = '{SUM_MAX, SUM_MIN, SUM_MAX, SUM_MIN, SUM_MAX, SUM_MIN, SUM_MAX, SUM_MIN};
+    @(negedge clk);
+    set_word(7'd90, stored);
+    operand = '{OPERAND_MAX, OPERAND_MIN, -1, 1, 0, 5, -5, 12345};
+    accumulate("first and last slice", 7'd90, 1'b1, 1'b1, operand);
+    drain("first and last slice");
+
+    // Tiles at full rate, words near the limits preset between slices
+    for (int tile = 0; tile < 6; tile++) begin
+      slices = 2 + tile % 4;
+      if (tile % 2 == 1)
+        $display("  tile %0d: %0d slices of 128 requests with random gaps", tile, slices);
+      else
+        $display("  tile %0d: %0d slices of 128 requests back to back", tile, slices);
+      for (int slice = 0; slice < slices; slice++) begin
+        if (slice > 0) begin
+          @(negedge clk);
+          for (int n = 0; n < 24; n++) begin
+            logic [6:0] addr;
+            addr = 7'($urandom_range(127));
+            foreach (stored[i])
+              stored[i] = near_limit();
+            set_word(addr, stored);
+          end
+        end
+        for (int pixel = 0; pixel < 64; pixel++) begin
+          for (int half = 0; half < 2; half++) begin
+            foreach (operand[i])
+              operand[i] = random_operand();
+            accumulate($sformatf("tile %0d slice %0d", tile, slice), {6'(pixel), 1'(half)},
+                       slice == 0, slice == slices - 1, operand);
+            if (tile % 2 == 1 && $urandom_range(3) == 0)
+              repeat ($urandom_range(1, 3)) @(posedge clk);
+          end
+        end
+        drain($sformatf("tile %0d slice %0d", tile, slice));
+      end
+    end
+
+    $display("  comparing every stored word");
+    for (int a = 0; a < 128; a++)
+      for (int m = 0; m < 4; m++)
+        if (macro_word(m, 7'(a)) !== {shadow[a][2 * m + 1], shadow[a][2 * m]})
+          fail($sformatf("word %0d macro %0d holds %h, expected %h", a, m, macro_word(m, 7'(a)),
+                         {shadow[a][2 * m + 1], shadow[a][2 * m]}));
+
+    $display("  %0d writes and %0d final sums checked, %0d lanes saturated", writes_checked, finals_checked,
+             saturations_seen);
+    if (writes_checked < 1000 || finals_checked < 700 || saturations_seen < 100)
+      fail("too few accesses or saturations were checked");
+    if (errors == 0)
+      $display("PASS npu_psum");
+    else
+      $display("FAIL npu_psum, %0d errors", errors);
+    $finish;
+  end
+
+endmodule
