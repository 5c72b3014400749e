#include "Vlbm_lane.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr int kDirections = 19;

struct Group {
  unsigned fluid = 0;
  bool overflow = false;
  uint64_t in[kDirections] = {};
  uint64_t out[kDirections] = {};
};

struct Write {
  int dir;
  unsigned mask;
  uint64_t data;
};

bool load(const std::string& path, uint32_t& omega, std::vector<Group>& groups) {
  std::ifstream file(path);
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    std::string key;
    fields >> key;
    if (key == "omega") {
      fields >> std::hex >> omega;
    } else if (key == "group") {
      Group group;
      int overflow = 0;
      fields >> std::hex >> group.fluid >> overflow;
      group.overflow = overflow != 0;
      for (auto& word : group.in) fields >> std::hex >> word;
      for (auto& word : group.out) fields >> std::hex >> word;
      if (!fields) return false;
      groups.push_back(group);
    }
  }
  return !groups.empty();
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 5) {
    std::fprintf(stderr, "usage: %s VECTORS random|nostall SEED II\n", argv[0]);
    return 2;
  }
  const std::string path = argv[1];
  const bool stalls = std::string(argv[2]) == "random";
  std::mt19937 rng(std::atoi(argv[3]));
  const int ii = std::atoi(argv[4]);

  uint32_t omega = 0;
  std::vector<Group> groups;
  if (!load(path, omega, groups)) {
    std::fprintf(stderr, "FAIL cannot read vectors %s\n", path.c_str());
    return 2;
  }
  const int count = static_cast<int>(groups.size());

  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vlbm_lane>(context.get());
  std::unique_ptr<VerilatedVcdC> trace;
  if (argc > 5) {
    context->traceEverOn(true);
    trace = std::make_unique<VerilatedVcdC>();
    top->trace(trace.get(), 99);
    trace->open(argv[5]);
  }
  uint64_t cycle = 0;
  // Inputs settle while the clock is low, so the clock gates latch their enables before the edge.
  auto tick = [&]() {
    top->eval();
    if (trace) trace->dump(cycle * 10 + 4);
    top->clk_core = 1;
    top->eval();
    if (trace) trace->dump(cycle * 10 + 5);
    top->clk_core = 0;
    top->eval();
    ++cycle;
  };
  auto chance = [&](int percent) { return static_cast<int>(rng() % 100) < percent; };
  auto delay = [&]() -> int {
    if (!stalls) return 0;
    if (chance(5)) return 300 + static_cast<int>(rng() % 900);
    if (chance(40)) return static_cast<int>(rng() % 40);
    return 0;
  };

  // RESET
  top->clk_core = 0;
  top->rst_n = 0;
  top->test_mode = 0;
  top->omega = omega;
  top->in_wr = 0;
  top->in_dir = 0;
  top->in_mask = 0;
  top->in_data = 0;
  top->in_commit = 0;
  top->in_fluid = 0;
  top->out_dir = 0;
  top->out_release = 0;
  for (int k = 0; k < 8; ++k) tick();
  top->rst_n = 1;

  // FILL SIDE
  int fill = 0;
  int fill_wait = delay();
  std::vector<Write> writes;
  auto plan_writes = [&](const Group& group) {
    writes.clear();
    std::vector<int> order(kDirections);
    for (int d = 0; d < kDirections; ++d) order[d] = d;
    std::shuffle(order.begin(), order.end(), rng);
    for (int d : order) {
      unsigned lanes = 0xF;
      if (stalls) {
        // Lanes of wall cells may keep stale data, and some lanes get a wrong value first.
        lanes = (group.fluid | (rng() & 0xF)) & 0xF;
        if (chance(20)) writes.push_back({d, static_cast<unsigned>(rng() & 0xF), rng() * 0x9E3779B97F4A7C15ull});
      }
      unsigned first = stalls ? (lanes & rng()) : lanes;
      if (first) writes.push_back({d, first, group.in[d]});
      if (lanes & ~first) writes.push_back({d, lanes & ~first, group.in[d]});
    }
    std::reverse(writes.begin(), writes.end());
  };
  plan_writes(groups[0]);

  // DRAIN SIDE
  int drain = 0;
  int drain_wait = -1;
  std::vector<int> reads;
  std::vector<uint64_t> ready_cycle(count, 0);
  std::vector<uint64_t> commit_cycle(count, 0);
  int overflow_seen = 0;
  std::vector<int> overflow_prefix(count + 1, 0);
  for (int g = 0; g < count; ++g) overflow_prefix[g + 1] = overflow_prefix[g] + groups[g].overflow;

  int errors = 0;
  uint64_t stalled_cycles = 0;
  const uint64_t limit = static_cast<uint64_t>(count) * 4 * ii * 8 + 20000;

  while (drain < count && cycle < limit) {
    top->in_wr = 0;
    top->in_commit = 0;
    top->out_release = 0;
    top->eval();

    if (top->ovf) ++overflow_seen;
    if (top->stalled) ++stalled_cycles;

    // Fill: one word write per cycle, then the commit.
    if (fill < count && top->in_free) {
      if (fill_wait > 0) {
        --fill_wait;
      } else if (!writes.empty()) {
        const Write write = writes.back();
        writes.pop_back();
        top->in_wr = 1;
        top->in_dir = write.dir;
        top->in_mask = write.mask;
        top->in_data = write.data;
        if (stalls && chance(30)) fill_wait = static_cast<int>(rng() % 4);
      } else {
        top->in_commit = 1;
        top->in_fluid = groups[fill].fluid;
        commit_cycle[fill] = cycle;
        ++fill;
        fill_wait = delay();
        if (fill < count) plan_writes(groups[fill]);
      }
    }

    // Drain: read the 19 words in random order, release with the last read.
    if (top->out_ready) {
      if (drain_wait < 0) {
        ready_cycle[drain] = cycle;
        if (overflow_seen < overflow_prefix[drain + 1] || overflow_seen > overflow_prefix[std::min(drain + 2, count)]) {
          std::printf("FAIL group %d: %d overflow pulses before its output, expected %d to %d\n", drain,
                      overflow_seen, overflow_prefix[drain + 1], overflow_prefix[std::min(drain + 2, count)]);
          ++errors;
        }
        drain_wait = delay();
        reads.resize(kDirections);
        for (int d = 0; d < kDirections; ++d) reads[d] = d;
        std::shuffle(reads.begin(), reads.end(), rng);
      }
      if (drain_wait > 0) {
        --drain_wait;
      } else if (!reads.empty()) {
        const int d = reads.back();
        reads.pop_back();
        top->out_dir = d;
        top->eval();
        const Group& group = groups[drain];
        if (top->out_data != group.out[d] || top->out_fluid != group.fluid) {
          if (errors < 10) {
            std::printf("FAIL group %d direction %d: got %016llx fluid %x, expected %016llx fluid %x\n", drain, d,
                        static_cast<unsigned long long>(top->out_data), top->out_fluid,
                        static_cast<unsigned long long>(group.out[d]), group.fluid);
          }
          ++errors;
        }
        if (reads.empty()) {
          top->out_release = 1;
          ++drain;
          drain_wait = -1;
        }
      }
    }

    tick();
  }

  for (int k = 0; k < 4; ++k) {
    top->in_wr = 0;
    top->in_commit = 0;
    top->out_release = 0;
    top->eval();
    if (top->ovf) ++overflow_seen;
    tick();
  }

  if (drain < count) {
    std::printf("FAIL time-out after %llu cycles with %d of %d groups drained\n",
                static_cast<unsigned long long>(cycle), drain, count);
    ++errors;
  }
  if (overflow_seen != overflow_prefix[count]) {
    std::printf("FAIL %d overflow pulses, expected %d\n", overflow_seen, overflow_prefix[count]);
    ++errors;
  }

  // THROUGHPUT
  if (!stalls && drain == count && count > 4) {
    const uint64_t first = ready_cycle[2];
    const uint64_t last = ready_cycle[count - 1];
    const double per_cell = static_cast<double>(last - first) / (4.0 * (count - 3));
    bool steady = true;
    for (int g = 3; g < count; ++g) steady &= ready_cycle[g] - ready_cycle[g - 1] == static_cast<uint64_t>(4 * ii);
    std::printf("cycles per cell %.2f, group latency commit to out_ready %llu cycles\n", per_cell,
                static_cast<unsigned long long>(ready_cycle[0] - commit_cycle[0]));
    if (!steady) {
      std::printf("FAIL group interval is not %d cycles\n", 4 * ii);
      ++errors;
    }
  }

  std::printf("%s: %d groups, %llu cycles, %llu stalled, %d overflow groups, %d errors\n",
              errors ? "FAIL" : "PASS", count, static_cast<unsigned long long>(cycle),
              static_cast<unsigned long long>(stalled_cycles), overflow_prefix[count], errors);
  top->final();
  if (trace) trace->close();
  return errors ? 1 : 0;
}
