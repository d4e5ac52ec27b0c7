// ============================================================================
// partition_reset_cosim.cpp: random stimulus and per-cycle output compare
// ============================================================================

#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "Vpartition_reset_cosim.h"
#include "verilated.h"

namespace {

// xorshift64*
struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint64_t next() {
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 0x2545F4914F6CDD1Dull;
  }
  uint32_t below(uint32_t limit) { return static_cast<uint32_t>(next() % limit); }
  bool percent(uint32_t chance) { return below(100) < chance; }
};

struct Counts {
  uint64_t cycles = 0;
  uint64_t resets = 0;
  uint64_t short_resets = 0;
  uint64_t reset_edges = 0;
  uint64_t beats_in_reset = 0;
  uint64_t commands_in_reset = 0;
  uint64_t first_beats_in_reset = 0;
  uint64_t beats_at_release = 0;
  uint64_t commands_at_release = 0;
  uint64_t match_cycles = 0;
  uint64_t hits = 0;
  uint64_t read_bytes = 0;
};

}  // namespace

int main(int argc, char** argv) {
  uint64_t cycles = 2000000;
  uint64_t seed = 1;
  for (int index = 1; index < argc; index++) {
    if (!strcmp(argv[index], "--cycles") && index + 1 < argc) {
      cycles = strtoull(argv[++index], nullptr, 10);
    } else if (!strcmp(argv[index], "--seed") && index + 1 < argc) {
      seed = strtoull(argv[++index], nullptr, 10);
    } else {
      fprintf(stderr, "COSIM FAIL unknown argument %s\n", argv[index]);
      return 1;
    }
  }

  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vpartition_reset_cosim>(context.get());
  Random random(seed);
  Counts counts;

  // Fingerprints from a small pool, so that chunks repeat and hit
  uint32_t pool[64];
  for (auto& value : pool) value = static_cast<uint32_t>(random.next());

  top->instance_index = random.below(6);
  top->clk = 0;
  top->rst_n = 0;
  top->eval();

  // Initial reset of the minimum length, then random resets
  int reset_left = 16;
  bool was_low = false;
  int traffic_percent = 60;

  for (uint64_t cycle = 0; cycle < cycles; cycle++) {
    // Phase of traffic density
    if (random.percent(1)) traffic_percent = static_cast<int>(random.below(101));

    // Reset: mostly short, often long enough to finish a pipeline drain
    if (reset_left == 0 && random.below(2000) == 0) {
      uint32_t kind = random.below(4);
      reset_left = kind == 0 ? 1 : kind == 1 ? 1 + static_cast<int>(random.below(4))
                                             : kind == 2 ? 16 : 1 + static_cast<int>(random.below(40));
      counts.resets++;
      if (reset_left < 16) counts.short_resets++;
    }
    bool low = reset_left > 0;
    if (low) reset_left--;
    top->rst_n = !low;
    bool release = !low && was_low;

    // Beat. None at the very first edge, where the new partition's reset
    // copies have not yet taken a value.
    bool beat = cycle > 0 && random.percent(traffic_percent);
    top->fp_valid = beat;
    top->fp_first = random.percent(20);
    top->fp_last = random.percent(20);
    top->fp_mask = random.percent(90) ? 3 : random.below(4);
    top->fp_value0 = random.percent(80) ? pool[random.below(64)] : static_cast<uint32_t>(random.next());
    top->fp_value1 = random.percent(80) ? pool[random.below(64)] : static_cast<uint32_t>(random.next());
    top->fp_chunk_id = random.below(1u << 24);

    // Command: owned page mostly, with rare clears
    bool command = random.percent(traffic_percent / 4);
    top->cfg_valid = command;
    top->cfg_write = random.percent(50);
    top->cfg_clear = random.below(400) == 0 || (low && random.percent(10));
    top->cfg_addr = random.percent(80) ? (16 * (top->instance_index + 1) + random.below(16)) : random.below(256);
    top->cfg_wdata = static_cast<uint32_t>(random.next());

    if (low) {
      counts.reset_edges++;
      counts.beats_in_reset += beat;
      counts.first_beats_in_reset += beat && top->fp_first;
      counts.commands_in_reset += command || top->cfg_clear;
    }
    if (release) {
      counts.beats_at_release += beat;
      counts.commands_at_release += command || top->cfg_clear;
    }
    was_low = low;

    // Inputs settle while clk is low, so that the clock gate latches see
    // them, then the rising edge and the outputs of the cycle after it
    top->eval();
    top->clk = 1;
    top->eval();
    counts.cycles++;
    if (top->released_outputs != top->new_outputs) {
      printf("COSIM FAIL cycle %" PRIu64 " seed %" PRIu64 ": released %016" PRIx64 " new %016" PRIx64 "\n", cycle, seed,
             static_cast<uint64_t>(top->released_outputs), static_cast<uint64_t>(top->new_outputs));
      return 1;
    }
    uint64_t outputs = top->released_outputs;
    if ((outputs >> 9) & 1) {
      counts.match_cycles++;
      counts.hits += ((outputs >> 10) & 3) != 0;
    }
    counts.read_bytes += (outputs & 0xFF) != 0;
    top->clk = 0;
    top->eval();
  }
  top->final();

  printf("COSIM %" PRIu64 " cycles, seed %" PRIu64 ", %" PRIu64 " resets (%" PRIu64 " shorter than 16 edges), %" PRIu64
         " reset edges\n",
         counts.cycles, seed, counts.resets, counts.short_resets, counts.reset_edges);
  printf("COSIM in reset: %" PRIu64 " beats (%" PRIu64 " first), %" PRIu64 " commands; at the first high edge: %" PRIu64
         " beats, %" PRIu64 " commands\n",
         counts.beats_in_reset, counts.first_beats_in_reset, counts.commands_in_reset, counts.beats_at_release,
         counts.commands_at_release);
  printf("COSIM outputs: %" PRIu64 " match cycles, %" PRIu64 " with a hit, %" PRIu64 " nonzero read bytes\n",
         counts.match_cycles, counts.hits, counts.read_bytes);
  if (counts.hits == 0 || counts.read_bytes == 0 || counts.beats_at_release == 0 || counts.first_beats_in_reset == 0) {
    printf("COSIM FAIL stimulus too weak: no hit, read byte, beat at a release or first beat in reset\n");
    return 1;
  }
  printf("COSIM PASS\n");
  return 0;
}
