#include "engine.h"

#include <sys/stat.h>

#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <deque>
#include <fstream>
#include <map>
#include <sstream>

#include "common.h"
#include "faults.h"
#include "sat.h"
#include "simulate.h"

namespace atpg {

namespace {

enum Class : uint8_t { kUnclassed, kDT, kDC, kPD, kUC, kUB, kUO, kRE, kAB, kClassCount };
const char* kClassNames[] = {"--", "DT", "DC", "PD", "UC", "UB", "UO", "RE", "AB"};

enum AbortCause : uint8_t { kNoCause, kEffort, kLaunch, kMismatch, kNoLaunch };
const char* kCauseNames[] = {"", "effort limit", "launch limit", "pattern did not detect in simulation",
                             "launch off capture cannot launch it"};

// Z3 resource units a backtrack of the effort limit buys the SAT generator. Cones above the node
// cap cost seconds a call at that limit and are rarely decided, so they stay with PODEM's abort.
constexpr uint64_t kSatResourcePerBacktrack = 20000;
constexpr size_t kSatConeNodes = 60000;

enum Tried : uint8_t { kNotTried = 0, kGotCube = 1, kNoCube = 2, kGaveUp = 3 };

// Source values of a pattern, two bits a source
struct Pattern {
  std::vector<uint64_t> zero, one;
  void clear(size_t sources) {
    zero.assign((sources + 63) / 64, 0);
    one.assign((sources + 63) / 64, 0);
  }
  Value get(size_t s) const {
    if (zero[s >> 6] >> (s & 63) & 1) return V0;
    if (one[s >> 6] >> (s & 63) & 1) return V1;
    return VX;
  }
  void set(size_t s, Value v) {
    uint64_t bit = 1ull << (s & 63);
    zero[s >> 6] &= ~bit;
    one[s >> 6] &= ~bit;
    if (v == V0) zero[s >> 6] |= bit;
    if (v == V1) one[s >> 6] |= bit;
  }
  std::vector<uint32_t> targets;
  uint32_t launch = 0;            // definite and possible changes, the count held to the limit
  uint32_t launch_definite = 0, launch_possible = 0;
};

// A cube to build: a primary fault with compaction, or a fixed list after a split
struct Job {
  uint32_t primary = kNone;
  std::vector<uint32_t> list;
  Cube cube;
  std::vector<uint32_t> targets;
  bool split = false;
  // After a split: faults that failed on their own, and faults that did not fit the cube
  std::vector<std::pair<uint32_t, uint8_t>> alone;
  std::vector<uint32_t> rest;
};

class Engine {
 public:
  explicit Engine(const Options& options) : options_(options) {}

  int run() {
    design_ = build_design(options_);
    Model& m = design_.model;
    make_faults(design_);
    log_line("faults: " + std::to_string(m.faults.size()) + " uncollapsed");

    size_t count = m.faults.size();
    class_.assign(count, kUnclassed);
    first_.assign(count, kNone);
    outcome_.assign(count, kNotTried);
    cause_.assign(count, kNoCause);
    possible_.assign(count, 0);
    for (size_t f = 0; f < count; ++f)
      if (m.faults[f].representative == f) representatives_.push_back(static_cast<uint32_t>(f));
    log_line("faults: " + std::to_string(representatives_.size()) + " collapsed");

    chain_ = run_chain_test(design_);
    for (size_t f = 0; f < count; ++f)
      if (chain_.detected[f]) class_[m.faults[f].representative] = kDC;
    size_t dc = 0;
    for (uint32_t r : representatives_) dc += class_[r] == kDC;
    log_line("chain test: " + std::to_string(dc) + " collapsed faults detected");

    simulator_ = std::make_unique<Simulator>(m, kConstrained);
    for (int level = kMacroOutputs; level < kRelaxLevels; ++level)
      level_simulator_[level] = std::make_unique<Simulator>(m, static_cast<Relax>(level));
    for (unsigned t = 0; t < options_.threads; ++t) scratch_.push_back(simulator_->make_scratch());

    // Flops outside the chains that the held ports make constant
    {
      Pattern unknown;
      unknown.clear(m.sources.size());
      std::vector<Word> good;
      simulator_->good(make_batch({&unknown}), good);
      size_t constant = 0, other = 0;
      for (size_t s = 0; s < m.sites.size(); ++s) {
        if (!m.sites[s].output || design_.role[design_.site_cell[s]] != CellRole::OtherFlop) continue;
        ++other;
        const Word& w = good[m.sites[s].node[0]];
        if ((w.zero | w.one) & 1) ++constant;
      }
      design_.notes.push_back("outputs of flops outside the chains: " + std::to_string(constant) + " of " +
                              std::to_string(other) + " constant under the held ports");
    }

    if (m.model == FaultModel::StuckAt) random_phase();
    deterministic_phase();
    compact();
    classify();
    write_outputs();
    return 0;
  }

 private:
  Options options_;
  Design design_;
  ChainTestResult chain_;
  std::unique_ptr<Simulator> simulator_;
  std::vector<Simulator::Scratch> scratch_;
  std::vector<uint32_t> representatives_;
  std::vector<uint8_t> class_, outcome_, cause_, possible_;
  std::vector<uint32_t> first_;
  std::vector<Pattern> patterns_;
  uint64_t random_batches_ = 0, deterministic_rounds_ = 0, splits_ = 0;
  uint64_t care_bits_ = 0, cubes_made_ = 0;
  uint64_t generate_calls_ = 0, compaction_merges_ = 0, patterns_before_compaction_ = 0;
  double phase_seconds_[5] = {0, 0, 0, 0, 0};

  // SAT generator after a PODEM abort, its cubes checked by simulation at their own level
  std::unique_ptr<Simulator> level_simulator_[kRelaxLevels];
  std::atomic<uint64_t> sat_too_large_{0}, sat_calls_{0}, sat_detected_{0}, sat_untestable_{0}, sat_aborted_{0}, sat_defects_{0};

  // One-frame model with every state source free, for the stuck-at side of transition faults
  std::unique_ptr<Design> stuck_design_;
  std::unique_ptr<Simulator> stuck_simulator_;
  uint64_t no_launch_ = 0, counterpart_redundant_ = 0;
  std::atomic<uint64_t> lost_cubes_{0}, unconfirmed_cubes_{0};

  const Model& model() const { return design_.model; }

  bool open_fault(uint32_t f) const { return class_[f] == kUnclassed || class_[f] == kPD; }

  // Simulation of a group of up to 64 patterns against faults

  Batch make_batch(const std::vector<const Pattern*>& group) const {
    const Model& m = model();
    Batch batch;
    batch.sources.resize(m.sources.size());
    batch.count = static_cast<int>(group.size());
    batch.valid = group.size() == 64 ? ~0ull : ((1ull << group.size()) - 1);
    for (size_t s = 0; s < m.sources.size(); ++s) {
      const Source& source = m.sources[s];
      if (source.controllable_from != kConstrained) {
        batch.sources[s] = word_of(source.fixed);
        continue;
      }
      Word w;
      for (size_t p = 0; p < group.size(); ++p) {
        Value v = group[p]->get(s);
        if (v == V0) w.zero |= 1ull << p;
        if (v == V1) w.one |= 1ull << p;
      }
      batch.sources[s] = w;
    }
    return batch;
  }

  struct Hit {
    uint64_t detected = 0, possible = 0;
  };

  void fault_simulate(const Batch& batch, std::vector<Word>& good, const std::vector<uint32_t>& faults,
                      std::vector<Hit>& hits, bool compute_good = true) {
    if (compute_good) simulator_->good(batch, good);
    hits.assign(faults.size(), {});
    parallel_for(options_.threads, faults.size(), 256, [&](size_t begin, size_t end, unsigned thread) {
      for (size_t i = begin; i < end; ++i)
        simulator_->detect(model().faults[faults[i]], good, batch.valid, scratch_[thread], hits[i].detected,
                           hits[i].possible);
    });
  }

  std::vector<uint32_t> open_faults() const {
    std::vector<uint32_t> list;
    for (uint32_t r : representatives_)
      if (open_fault(r)) list.push_back(r);
    return list;
  }

  // Credits each detected fault to its first pattern in the group and keeps the patterns that
  // detect something first; returns how many faults were detected
  size_t credit(std::vector<Pattern>& group, const std::vector<uint32_t>& faults, const std::vector<Hit>& hits) {
    std::vector<int> firsts(group.size(), 0);
    for (size_t i = 0; i < faults.size(); ++i)
      if (hits[i].detected) ++firsts[__builtin_ctzll(hits[i].detected)];
    std::vector<uint32_t> index(group.size(), kNone);
    for (size_t p = 0; p < group.size(); ++p)
      if (firsts[p]) {
        index[p] = static_cast<uint32_t>(patterns_.size());
        patterns_.push_back(std::move(group[p]));
      }
    size_t detected = 0;
    for (size_t i = 0; i < faults.size(); ++i) {
      uint32_t f = faults[i];
      if (hits[i].detected) {
        class_[f] = kDT;
        first_[f] = index[__builtin_ctzll(hits[i].detected)];
        ++detected;
      } else if (hits[i].possible) {
        class_[f] = kPD;
      }
    }
    return detected;
  }

  // Whether a cube alone, X elsewhere, detects the fault in three-valued simulation
  static bool cube_detects(const Simulator& simulator, const Fault& fault, Relax relax, const Cube& cube) {
    const Model& m = simulator.model();
    Batch batch;
    batch.sources.resize(m.sources.size());
    batch.count = 1;
    batch.valid = 1;
    for (size_t s = 0; s < m.sources.size(); ++s) {
      const Source& source = m.sources[s];
      Value v = source.controllable_from <= relax ? (s < cube.source_values.size() ? cube.source_values[s] : VX) : source.fixed;
      batch.sources[s] = word_of(v);
    }
    thread_local std::vector<Word> good;
    thread_local std::map<const Simulator*, Simulator::Scratch> scratches;
    auto it = scratches.find(&simulator);
    if (it == scratches.end()) it = scratches.emplace(&simulator, simulator.make_scratch()).first;
    simulator.good(batch, good);
    uint64_t detected = 0, possible = 0;
    simulator.detect(fault, good, 1, it->second, detected, possible);
    return detected & 1;
  }

  // PODEM, then the SAT instance of the fault's cone where PODEM gave up
  Outcome deterministic(const Model& m, const Simulator& simulator, const Fault& fault, Relax relax, Cube& cube) {
    Outcome outcome = generate(m, fault, relax, options_.effort, cube);
    if (outcome != Outcome::Aborted) return outcome;
    Cube trial = cube;
    bool too_large = false;
    outcome = generate_sat(m, fault, relax, uint64_t(options_.effort) * kSatResourcePerBacktrack, trial, kSatConeNodes,
                           &too_large);
    if (too_large) {
      ++sat_too_large_;
      return outcome;
    }
    ++sat_calls_;
    if (outcome == Outcome::Detected && !cube_detects(simulator, fault, relax, trial)) {
      ++sat_defects_;
      outcome = Outcome::Aborted;
    }
    if (outcome == Outcome::Detected) {
      ++sat_detected_;
      cube = std::move(trial);
    } else if (outcome == Outcome::Untestable) {
      ++sat_untestable_;
    } else {
      ++sat_aborted_;
    }
    return outcome;
  }

  const Simulator& simulator_at(Relax relax) const {
    return relax == kConstrained ? *simulator_ : *level_simulator_[relax];
  }

  // Random patterns, stuck-at only

  void random_phase() {
    double start = seconds_since_start();
    const Model& m = model();
    std::vector<Word> good;
    std::vector<Hit> hits;
    std::deque<size_t> window;
    size_t window_sum = 0;
    const size_t window_size = 2;
    for (uint64_t b = 0; b < 1024; ++b) {
      std::vector<uint32_t> faults = open_faults();
      if (faults.empty()) break;
      std::vector<Pattern> group(64);
      for (size_t p = 0; p < 64; ++p) {
        Random random(mix_seed(options_.seed, b * 64 + p));
        group[p].clear(m.sources.size());
        uint64_t bits = 0;
        int left = 0;
        for (size_t s = 0; s < m.sources.size(); ++s) {
          if (m.sources[s].controllable_from != kConstrained) continue;
          if (left == 0) {
            bits = random.next();
            left = 64;
          }
          group[p].set(s, (bits & 1) ? V1 : V0);
          bits >>= 1;
          --left;
        }
      }
      std::vector<const Pattern*> pointers;
      for (auto& p : group) pointers.push_back(&p);
      Batch batch = make_batch(pointers);
      fault_simulate(batch, good, faults, hits);
      size_t detected = credit(group, faults, hits);
      ++random_batches_;
      window.push_back(detected);
      window_sum += detected;
      if (window.size() > window_size) {
        window_sum -= window.front();
        window.pop_front();
      }
      if (b % 8 == 0 || detected == 0)
        log_line("random batch " + std::to_string(b) + ": " + std::to_string(detected) + " detected, " +
                 std::to_string(faults.size() - detected) + " left, " + std::to_string(patterns_.size()) + " patterns");
      // Stop once a window of batches adds under 16 faults a pattern; merged cubes do better from there
      size_t threshold = 16 * 64 * window_size;
      if (window.size() == window_size && window_sum < threshold) break;
    }
    phase_seconds_[0] = seconds_since_start() - start;
    log_line("random phase: " + std::to_string(random_batches_) + " batches, " + std::to_string(patterns_.size()) +
             " patterns kept");
  }

  // Deterministic patterns

  void fill(Pattern& pattern, const Cube& cube, uint64_t serial) {
    const Model& m = model();
    pattern.clear(m.sources.size());
    for (size_t s = 0; s < m.sources.size(); ++s)
      if (m.sources[s].controllable_from == kConstrained) pattern.set(s, cube.source_values[s]);
    if (m.model == FaultModel::StuckAt) {
      Random random(mix_seed(options_.seed ^ 0x5DEECE66Dull, serial));
      uint64_t bits = 0;
      int left = 0;
      for (size_t s = 0; s < m.sources.size(); ++s) {
        if (m.sources[s].controllable_from != kConstrained || pattern.get(s) != VX) continue;
        if (left == 0) {
          bits = random.next();
          left = 64;
        }
        pattern.set(s, (bits & 1) ? V1 : V0);
        bits >>= 1;
        --left;
      }
      return;
    }

    // Adjacent fill along each chain, in the shift stream's own values
    for (const auto& chain : design_.chains) {
      if (chain.is_return || chain.flops.empty()) continue;
      auto stream_of = [&](uint32_t f) -> int {
        Value qn = pattern.get(m.flops[f].source);
        if (qn == VX) return -1;
        return (qn == V1 ? 0 : 1) ^ design_.flop_parity[f];
      };
      int first = -1;
      for (uint32_t f : chain.flops)
        if ((first = stream_of(f)) >= 0) break;
      int previous = first < 0 ? 0 : first;
      for (uint32_t f : chain.flops) {
        int bit = stream_of(f);
        if (bit < 0) {
          bit = previous;
          int held = bit ^ design_.flop_parity[f];
          pattern.set(m.flops[f].source, held ? V0 : V1);
        }
        previous = bit;
      }
    }
    for (size_t s = 0; s < m.sources.size(); ++s)
      if (m.sources[s].controllable_from == kConstrained && pattern.get(s) == VX) pattern.set(s, V0);
  }

  // Flops whose value changes at the launch pulse, and flops that capture an unknown and so may
  // change, per pattern of the group
  struct LaunchCount {
    uint32_t definite = 0, possible = 0;
    uint32_t total() const { return definite + possible; }
  };
  std::vector<LaunchCount> launch_counts(const std::vector<Word>& good, int count) const {
    const Model& m = model();
    std::vector<LaunchCount> counts(count);
    for (const auto& flop : m.flops) {
      const Word& before = good[m.sources[flop.source].node];
      const Word& after = good[flop.next[0]];
      uint64_t definite = (before.zero & after.one) | (before.one & after.zero);
      uint64_t possible = ~(after.zero | after.one);
      for (int field = 0; field < 2; ++field) {
        uint64_t bits = field ? possible : definite;
        while (bits) {
          int bit = __builtin_ctzll(bits);
          bits &= bits - 1;
          if (bit < count) ++(field ? counts[bit].possible : counts[bit].definite);
        }
      }
    }
    return counts;
  }

  static void set_launch(Pattern& pattern, const LaunchCount& count) {
    pattern.launch = count.total();
    pattern.launch_definite = count.definite;
    pattern.launch_possible = count.possible;
  }

  // Cubes of a round are generated in parallel from empty cubes, merged first-fit where their
  // care bits agree (a 3-valued detection survives any refinement of its X bits), then each
  // merged cube takes further faults by dynamic compaction before it is filled and simulated.
  void deterministic_phase() {
    double start = seconds_since_start();
    const Model& m = model();
    std::vector<uint32_t> targets = open_faults();
    log_line("deterministic phase: " + std::to_string(targets.size()) + " target faults");

    // Neighbouring faults of one cell often need opposite values, so the targets are taken in a
    // seeded shuffle of the fault order; a round then holds cubes from all over the design.
    Random shuffle(mix_seed(options_.seed, 0x7A26E75ull));
    for (size_t i = targets.size(); i > 1; --i) std::swap(targets[i - 1], targets[shuffle.next() % i]);
    const size_t round_size = 2048;
    const size_t attempts = 8;
    const uint32_t merge_effort = std::min<uint32_t>(options_.effort, 10);
    size_t cursor = 0;
    std::deque<Job> split_queue;
    std::vector<Word> good;
    std::vector<Hit> hits;
    uint64_t serial = 0;
    double last_log = seconds_since_start();

    for (;;) {
      // Split patterns first, then new primaries
      std::vector<Job> splits;
      while (splits.size() < 64 && !split_queue.empty()) {
        splits.push_back(std::move(split_queue.front()));
        split_queue.pop_front();
      }
      std::vector<uint32_t> primaries;
      while (primaries.size() < round_size && cursor < targets.size()) {
        uint32_t f = targets[cursor++];
        if (open_fault(f) && outcome_[f] == kNotTried) primaries.push_back(f);
      }
      if (splits.empty() && primaries.empty()) break;

      std::vector<uint8_t> outcome(primaries.size(), kNotTried);
      std::vector<Cube> cubes(primaries.size());
      std::vector<uint64_t> split_calls(splits.size(), 0);
      parallel_for(options_.threads, splits.size() + primaries.size(), 1, [&](size_t begin, size_t end, unsigned) {
        for (size_t k = begin; k < end; ++k) {
          if (k < splits.size()) {
            Job& job = splits[k];
            job.cube.source_values.assign(m.sources.size(), VX);
            for (uint32_t f : job.list) {
              Cube trial = job.cube;
              ++split_calls[k];
              Outcome o = job.targets.empty() ? deterministic(m, *simulator_, m.faults[f], kConstrained, trial)
                                              : generate(m, m.faults[f], kConstrained, options_.effort, trial);
              if (o == Outcome::Detected) {
                job.cube = std::move(trial);
                job.targets.push_back(f);
              } else if (job.targets.empty()) {
                job.alone.emplace_back(f, o == Outcome::Untestable ? kNoCube : kGaveUp);
              } else {
                job.rest.push_back(f);
              }
            }
            continue;
          }
          size_t i = k - splits.size();
          cubes[i].source_values.assign(m.sources.size(), VX);
          Outcome o = deterministic(m, *simulator_, m.faults[primaries[i]], kConstrained, cubes[i]);
          outcome[i] = o == Outcome::Detected ? kGotCube : o == Outcome::Untestable ? kNoCube : kGaveUp;
          if (o != Outcome::Detected) cubes[i].source_values.clear();
        }
      });
      generate_calls_ += primaries.size();
      for (auto c : split_calls) generate_calls_ += c;

      // A fault that no longer fits the cube of its split half goes on into a job of its own list,
      // so that no fault with a cube is dropped without a pattern
      for (Job& job : splits) {
        for (auto [f, result] : job.alone) outcome_[f] = result;
        if (job.rest.empty()) continue;
        Job next;
        next.split = true;
        next.list = std::move(job.rest);
        split_queue.push_back(std::move(next));
      }
      for (size_t i = 0; i < primaries.size(); ++i) outcome_[primaries[i]] = outcome[i];

      // First-fit merge of the cubes, in fault order
      std::vector<Job> jobs;
      for (size_t i = 0; i < primaries.size(); ++i) {
        if (outcome[i] != kGotCube) continue;
        std::vector<std::pair<uint32_t, Value>> care;
        for (uint32_t src = 0; src < cubes[i].source_values.size(); ++src)
          if (cubes[i].source_values[src] != VX) care.emplace_back(src, cubes[i].source_values[src]);
        care_bits_ += care.size();
        ++cubes_made_;
        bool placed = false;
        for (auto& job : jobs) {
          bool fits = true;
          for (auto [src, v] : care) {
            Value have = job.cube.source_values[src];
            if (have != VX && have != v) {
              fits = false;
              break;
            }
          }
          if (!fits) continue;
          for (auto [src, v] : care) job.cube.source_values[src] = v;
          job.targets.push_back(primaries[i]);
          placed = true;
          ++compaction_merges_;
          break;
        }
        if (!placed) {
          Job job;
          job.primary = primaries[i];
          job.cube = std::move(cubes[i]);
          job.targets.push_back(primaries[i]);
          jobs.push_back(std::move(job));
        }
      }

      // Pairwise merging: the largest cube takes the faults of the smallest, all or none, over a
      // few passes; pairs are independent, so they run in parallel with a fixed result
      for (int pass = 0; pass < 3 && jobs.size() > 1; ++pass) {
        std::vector<size_t> order(jobs.size());
        for (size_t j = 0; j < order.size(); ++j) order[j] = j;
        std::stable_sort(order.begin(), order.end(),
                         [&](size_t a, size_t b) { return jobs[a].targets.size() > jobs[b].targets.size(); });
        size_t pairs = order.size() / 2;
        std::vector<uint8_t> absorbed(jobs.size(), 0);
        std::vector<uint64_t> pair_calls(pairs, 0);
        parallel_for(options_.threads, pairs, 1, [&](size_t begin, size_t end, unsigned) {
          for (size_t k = begin; k < end; ++k) {
            Job& host = jobs[order[k]];
            Job& guest = jobs[order[order.size() - 1 - k]];
            Cube trial = host.cube;
            bool all = true;
            for (uint32_t f : guest.targets) {
              ++pair_calls[k];
              if (generate(m, m.faults[f], kConstrained, merge_effort, trial) != Outcome::Detected) {
                all = false;
                break;
              }
            }
            if (!all) continue;
            host.cube = std::move(trial);
            host.targets.insert(host.targets.end(), guest.targets.begin(), guest.targets.end());
            absorbed[order[order.size() - 1 - k]] = 1;
          }
        });
        for (auto c : pair_calls) generate_calls_ += c;
        size_t merged_jobs = std::count(absorbed.begin(), absorbed.end(), 1);
        if (merged_jobs == 0) break;
        compaction_merges_ += merged_jobs;
        std::vector<Job> left;
        for (size_t j = 0; j < jobs.size(); ++j)
          if (!absorbed[j]) left.push_back(std::move(jobs[j]));
        jobs = std::move(left);
      }

      // Dynamic compaction with the next open faults, dealt out to the cubes in turn
      std::vector<uint32_t> candidates;
      for (size_t k = cursor; k < targets.size() && candidates.size() < attempts * jobs.size(); ++k) {
        uint32_t f = targets[k];
        if (open_fault(f) && outcome_[f] == kNotTried) candidates.push_back(f);
      }
      std::vector<uint64_t> calls(jobs.size(), 0), merged(jobs.size(), 0);
      parallel_for(options_.threads, jobs.size(), 1, [&](size_t begin, size_t end, unsigned) {
        for (size_t j = begin; j < end; ++j) {
          for (size_t a = 0; a < attempts; ++a) {
            size_t k = j + a * jobs.size();
            if (k >= candidates.size()) break;
            Cube trial = jobs[j].cube;
            ++calls[j];
            if (generate(m, m.faults[candidates[k]], kConstrained, merge_effort, trial) == Outcome::Detected) {
              jobs[j].cube = std::move(trial);
              jobs[j].targets.push_back(candidates[k]);
              ++merged[j];
            }
          }
        }
      });
      for (size_t j = 0; j < jobs.size(); ++j) {
        generate_calls_ += calls[j];
        compaction_merges_ += merged[j];
      }
      for (auto& job : splits)
        if (!job.targets.empty()) jobs.push_back(std::move(job));
      ++deterministic_rounds_;

      // Filled patterns, simulated 64 at a time
      for (size_t base = 0; base < jobs.size(); base += 64) {
        size_t count = std::min<size_t>(64, jobs.size() - base);
        std::vector<Pattern> group;
        for (size_t j = base; j < base + count; ++j) {
          Pattern pattern;
          fill(pattern, jobs[j].cube, serial++);
          pattern.targets = jobs[j].targets;
          group.push_back(std::move(pattern));
        }
        std::vector<const Pattern*> pointers;
        for (auto& p : group) pointers.push_back(&p);
        Batch batch = make_batch(pointers);
        simulator_->good(batch, good);

        // Launch switching: a pattern over the limit is split and its targets built again
        if (m.model == FaultModel::Transition) {
          auto counts = launch_counts(good, static_cast<int>(group.size()));
          for (size_t p = 0; p < group.size(); ++p) {
            set_launch(group[p], counts[p]);
            if (!options_.launch_limit || group[p].launch <= options_.launch_limit) continue;
            batch.valid &= ~(1ull << p);
            ++splits_;
            const auto& list = group[p].targets;
            if (list.size() == 1) {
              cause_[list[0]] = kLaunch;
              continue;
            }
            size_t half = list.size() / 2;
            Job a, b;
            a.split = b.split = true;
            a.list.assign(list.begin(), list.begin() + half);
            b.list.assign(list.begin() + half, list.end());
            split_queue.push_back(std::move(a));
            split_queue.push_back(std::move(b));
          }
        }

        std::vector<uint32_t> faults = open_faults();
        fault_simulate(batch, good, faults, hits, false);
        std::vector<Pattern> kept;
        std::vector<Hit> kept_hits(hits.size());
        std::vector<int> remap(group.size(), -1);
        for (size_t p = 0; p < group.size(); ++p)
          if (batch.valid >> p & 1) {
            remap[p] = static_cast<int>(kept.size());
            kept.push_back(std::move(group[p]));
          }
        for (size_t i = 0; i < hits.size(); ++i)
          for (int field = 0; field < 2; ++field) {
            uint64_t bits = field ? hits[i].possible : hits[i].detected, out = 0;
            while (bits) {
              int bit = __builtin_ctzll(bits);
              bits &= bits - 1;
              if (remap[bit] >= 0) out |= 1ull << remap[bit];
            }
            (field ? kept_hits[i].possible : kept_hits[i].detected) = out;
          }
        credit(kept, faults, kept_hits);
      }

      if (seconds_since_start() - last_log > 20) {
        last_log = seconds_since_start();
        size_t open = 0;
        for (uint32_t r : representatives_) open += open_fault(r);
        log_line("deterministic: " + std::to_string(cursor) + " of " + std::to_string(targets.size()) + " targets passed, " +
                 std::to_string(patterns_.size()) + " patterns, " + std::to_string(open) + " open");
      }
    }
    phase_seconds_[1] = seconds_since_start() - start;
    log_line("deterministic phase: " + std::to_string(patterns_.size()) + " patterns, " + std::to_string(generate_calls_) +
             " generator calls, " + std::to_string(cubes_made_) + " cubes with " +
             std::to_string(cubes_made_ ? care_bits_ / cubes_made_ : 0) + " care bits on average");
  }

  // Reverse-order compaction, then a forward pass that fixes the final classes and indices

  void compact() {
    double start = seconds_since_start();
    patterns_before_compaction_ = patterns_.size();
    std::vector<uint32_t> detected;
    for (uint32_t r : representatives_)
      if (class_[r] == kDT) detected.push_back(r);
    std::vector<uint8_t> keep(patterns_.size(), 0), done(model().faults.size(), 0);
    std::vector<Word> good;
    std::vector<Hit> hits;
    for (size_t end = patterns_.size(); end > 0;) {
      size_t begin = end >= 64 ? end - 64 : 0;
      std::vector<const Pattern*> group;
      for (size_t p = begin; p < end; ++p) group.push_back(&patterns_[p]);
      std::vector<uint32_t> faults;
      for (uint32_t f : detected)
        if (!done[f]) faults.push_back(f);
      if (faults.empty()) break;
      fault_simulate(make_batch(group), good, faults, hits);
      for (size_t i = 0; i < faults.size(); ++i) {
        if (!hits[i].detected) continue;
        int last = 63 - __builtin_clzll(hits[i].detected);
        keep[begin + last] = 1;
        done[faults[i]] = 1;
      }
      end = begin;
    }
    std::vector<Pattern> kept;
    for (size_t p = 0; p < patterns_.size(); ++p)
      if (keep[p]) kept.push_back(std::move(patterns_[p]));
    patterns_ = std::move(kept);

    // Forward pass on the kept patterns
    std::vector<uint8_t> was_detected(model().faults.size(), 0);
    for (uint32_t f : detected) was_detected[f] = 1;
    for (uint32_t r : representatives_)
      if (class_[r] == kDT || class_[r] == kPD) {
        class_[r] = kUnclassed;
        first_[r] = kNone;
      }
    std::vector<uint32_t> faults = open_faults();
    std::vector<uint8_t> found(model().faults.size(), 0);
    for (size_t begin = 0; begin < patterns_.size(); begin += 64) {
      size_t end = std::min(patterns_.size(), begin + 64);
      std::vector<const Pattern*> group;
      for (size_t p = begin; p < end; ++p) group.push_back(&patterns_[p]);
      std::vector<uint32_t> open;
      for (uint32_t f : faults)
        if (!found[f]) open.push_back(f);
      Batch batch = make_batch(group);
      fault_simulate(batch, good, open, hits);
      if (model().model == FaultModel::Transition) {
        auto counts = launch_counts(good, static_cast<int>(group.size()));
        for (size_t p = begin; p < end; ++p) set_launch(patterns_[p], counts[p - begin]);
      }
      for (size_t i = 0; i < open.size(); ++i) {
        uint32_t f = open[i];
        if (hits[i].detected) {
          found[f] = 1;
          class_[f] = kDT;
          first_[f] = static_cast<uint32_t>(begin + __builtin_ctzll(hits[i].detected));
        } else if (hits[i].possible) {
          class_[f] = kPD;
        }
      }
    }
    for (uint32_t f : detected)
      if (class_[f] != kDT) throw Error("compaction lost the detection of fault " + std::to_string(f));
    phase_seconds_[2] = seconds_since_start() - start;
    log_line("compaction: " + std::to_string(patterns_before_compaction_) + " patterns down to " +
             std::to_string(patterns_.size()));
  }

  // Stuck-at model of the same netlist: one frame, its faults numbered as the transition faults
  void build_stuck_design() {
    Options options = options_;
    options.model = FaultModel::StuckAt;
    stuck_design_ = std::make_unique<Design>(build_design(options));
    make_faults(*stuck_design_);
    const Model& stuck = stuck_design_->model;
    const Model& m = model();
    if (stuck.faults.size() != m.faults.size()) throw Error("stuck-at model has another fault list");
    for (size_t f = 0; f < m.faults.size(); ++f) {
      const Site& a = m.sites[m.faults[f].site];
      const Site& b = stuck.sites[stuck.faults[f].site];
      if (a.cell != b.cell || a.pin != b.pin || m.faults[f].value != stuck.faults[f].value)
        throw Error("stuck-at model has another fault list");
    }
    stuck_simulator_ = std::make_unique<Simulator>(stuck, kPorts);
  }

  // Classes of the faults without a pattern

  void classify() {
    double start = seconds_since_start();
    const Model& m = model();
    std::vector<uint32_t> open;
    for (uint32_t r : representatives_)
      if (class_[r] == kUnclassed) open.push_back(r);
    log_line("classifying " + std::to_string(open.size()) + " faults");
    if (m.model == FaultModel::Transition && !open.empty()) build_stuck_design();
    std::vector<uint8_t> result(open.size(), kUnclassed), reason(open.size(), kNoCause);
    parallel_for(options_.threads, open.size(), 16, [&](size_t begin, size_t end, unsigned) {
      for (size_t i = begin; i < end; ++i) {
        uint32_t f = open[i];
        if (cause_[f] == kLaunch) {
          result[i] = kAB;
          reason[i] = kLaunch;
          continue;
        }
        uint8_t constrained = outcome_[f];
        if (constrained == kNotTried) {
          Cube cube;
          cube.source_values.assign(m.sources.size(), VX);
          Outcome o = deterministic(m, *simulator_, m.faults[f], kConstrained, cube);
          constrained = o == Outcome::Detected ? kGotCube : o == Outcome::Untestable ? kNoCube : kGaveUp;
        }
        if (constrained == kGotCube) {
          // Tell a generator or simulator disagreement from a cube that the flow lost on the way
          Cube cube;
          cube.source_values.assign(m.sources.size(), VX);
          if (deterministic(m, *simulator_, m.faults[f], kConstrained, cube) == Outcome::Detected &&
              cube_detects(*simulator_, m.faults[f], kConstrained, cube))
            ++lost_cubes_;
          else
            ++unconfirmed_cubes_;
          result[i] = kAB;
          reason[i] = kMismatch;
          continue;
        }
        if (constrained == kGaveUp) {
          result[i] = kAB;
          reason[i] = kEffort;
          continue;
        }
        static const Relax levels[] = {kMacroOutputs, kMacroInputs, kPorts};
        static const uint8_t classes[] = {kUB, kUO, kUC};
        uint8_t got = kRE;
        for (int l = 0; l < 3; ++l) {
          Cube cube;
          cube.source_values.assign(m.sources.size(), VX);
          Outcome o = deterministic(m, simulator_at(levels[l]), m.faults[f], levels[l], cube);
          if (o == Outcome::Detected) {
            got = classes[l];
            break;
          }
          if (o == Outcome::Aborted) {
            got = kAB;
            reason[i] = kEffort;
            break;
          }
        }

        // A transition fault is redundant only when its stuck-at side is, with every state free;
        // otherwise the second pulse cannot launch it from any state the first pulse leaves
        if (got == kRE && m.model == FaultModel::Transition) {
          const Model& stuck = stuck_design_->model;
          Cube cube;
          cube.source_values.assign(stuck.sources.size(), VX);
          Outcome o = deterministic(stuck, *stuck_simulator_, stuck.faults[f], kPorts, cube);
          if (o != Outcome::Untestable) {
            got = kUC;
            reason[i] = kNoLaunch;
          }
        }
        result[i] = got;
      }
    });
    for (size_t i = 0; i < open.size(); ++i) {
      class_[open[i]] = result[i];
      cause_[open[i]] = reason[i];
      if (reason[i] == kNoLaunch) ++no_launch_;
      if (m.model == FaultModel::Transition && result[i] == kRE) ++counterpart_redundant_;
    }
    phase_seconds_[3] = seconds_since_start() - start;
  }

  // Output files

  static uint64_t fnv1a(const std::string& text, uint64_t hash = 0xcbf29ce484222325ull) {
    for (unsigned char c : text) {
      hash ^= c;
      hash *= 0x100000001b3ull;
    }
    return hash;
  }

  std::string path(const std::string& name) const { return options_.out + "/" + name; }

  void write_file(const std::string& name, const std::string& text) const {
    std::string temporary = path(name) + ".part";
    {
      std::ofstream out(temporary, std::ios::binary);
      if (!out) throw Error("cannot write " + temporary);
      out << text;
      out.close();
      if (!out) throw Error("cannot write " + temporary);
    }
    if (std::rename(temporary.c_str(), path(name).c_str()) != 0) throw Error("cannot write " + path(name));
  }

  uint64_t write_patterns() {
    const Model& m = model();
    std::ostringstream out;
    out << "# Scan patterns of " << options_.top << ", written by esp_atpg\n";
    out << "# Load and unload bits are the flops' register values, the complement of their QN pins.\n";
    out << "# Unload is the value expected after the last capture pulse; X is not compared.\n";
    out << "level " << options_.top << "\n";
    out << "set " << (m.model == FaultModel::StuckAt ? "stuck-at" : "transition") << "\n";
    out << "pulses " << m.frames << "\n";
    out << "flops " << m.flops.size() << "\n";
    for (size_t f = 0; f < m.flops.size(); ++f)
      out << "flop " << f << " " << m.flops[f].chain << " " << m.flops[f].position << " " << m.flops[f].name << "\n";
    std::vector<Word> good;
    size_t last = m.frames - 1;
    for (size_t begin = 0; begin < patterns_.size(); begin += 64) {
      size_t end = std::min(patterns_.size(), begin + 64);
      std::vector<const Pattern*> group;
      for (size_t p = begin; p < end; ++p) group.push_back(&patterns_[p]);
      simulator_->good(make_batch(group), good);
      for (size_t p = begin; p < end; ++p) {
        int bit = static_cast<int>(p - begin);
        std::string load(m.flops.size(), '0'), unload(m.flops.size(), 'X');
        for (size_t f = 0; f < m.flops.size(); ++f) {
          Value qn = patterns_[p].get(m.flops[f].source);
          load[f] = qn == V0 ? '1' : '0';
          const Word& w = good[m.flops[f].next[last]];
          if (w.zero >> bit & 1) unload[f] = '1';
          else if (w.one >> bit & 1) unload[f] = '0';
        }
        out << "pattern " << p << "\n" << "load " << load << "\n" << "unload " << unload << "\n";
      }
    }
    std::string text = out.str();
    uint64_t hash = fnv1a(text);
    char line[64];
    std::snprintf(line, sizeof line, "checksum %016llx\n", static_cast<unsigned long long>(hash));
    write_file("patterns.txt", text + line);
    return hash;
  }

  void write_outputs() {
    const Model& m = model();
    mkdir(options_.out.c_str(), 0755);
    struct stat info;
    if (stat(options_.out.c_str(), &info) != 0 || !S_ISDIR(info.st_mode)) throw Error("cannot make folder " + options_.out);

    uint64_t checksum = write_patterns();

    // Faults
    std::ostringstream faults;
    const char* model_name = m.model == FaultModel::StuckAt ? "sa" : "tr";
    std::vector<uint64_t> uncollapsed(kClassCount, 0), collapsed(kClassCount, 0);
    std::map<std::string, std::vector<uint64_t>> by_unit;
    std::map<std::string, uint64_t> by_cause;
    for (size_t f = 0; f < m.faults.size(); ++f) {
      const Fault& fault = m.faults[f];
      uint32_t r = fault.representative;
      uint8_t c = class_[r];
      if (c == kUnclassed) throw Error("fault " + std::to_string(f) + " left without a class");
      const Site& site = m.sites[fault.site];
      faults << "fault " << f << " " << site.cell << " " << site.pin << " " << model_name << " " << value_char(fault.value)
             << " " << kClassNames[c] << " ";
      if (c == kDT) faults << first_[r];
      else faults << "-";
      faults << " " << r << " " << site.unit << "\n";
      ++uncollapsed[c];
      if (r == f) ++collapsed[c];
      auto& row = by_unit[site.unit];
      row.resize(kClassCount + 1, 0);
      ++row[c];
      ++row[kClassCount];
      if (c != kDT && c != kDC) {
        std::string cause = kClassNames[c];
        if (cause_[r] != kNoCause) cause += std::string(" (") + kCauseNames[cause_[r]] + ")";
        ++by_cause[cause];
      }
    }
    write_file("faults.txt", faults.str());

    // Report
    double seconds = seconds_since_start();
    uint64_t all = m.faults.size(), all_collapsed = representatives_.size();
    auto percent = [](uint64_t a, uint64_t b) { return b ? 100.0 * static_cast<double>(a) / static_cast<double>(b) : 0.0; };
    double fault_coverage = percent(uncollapsed[kDT] + uncollapsed[kDC], all);
    double test_coverage = percent(uncollapsed[kDT] + uncollapsed[kDC], all - uncollapsed[kRE]);
    double fault_coverage_c = percent(collapsed[kDT] + collapsed[kDC], all_collapsed);
    double test_coverage_c = percent(collapsed[kDT] + collapsed[kDC], all_collapsed - collapsed[kRE]);
    uint64_t longest = design_.longest_chain;
    uint64_t capture_cycles = patterns_.size() * static_cast<uint64_t>(m.frames);
    uint64_t cycles = (patterns_.size() + 1) * (longest + 1) + capture_cycles + chain_.cycles;
    double tester_us = static_cast<double>(cycles) * 10e-3;

    std::ostringstream r;
    char buffer[512];
    r << "Pattern generation report for " << options_.top << " ("
      << (m.model == FaultModel::StuckAt ? "stuck-at" : "transition, launch off capture") << ")\n\n";
    r << "Inputs: " << options_.verilog.size() << " Verilog files, " << options_.liberty.size()
      << " Liberty files, chains from " << options_.chains << ".\n";
    r << "Test constraints: " << options_.scan_enable << " 1 in shift and 0 in capture";
    for (const auto& [name, value] : options_.holds) r << ", " << name << " held at " << value_char(value);
    r << ". " << (options_.free_ports ? "Functional inputs are driven and outputs observed (--free-ports, not the tester's figure)."
                                        : "Functional inputs are unknown and no functional output is observed.")
      << "\n";
    r << "Macro outputs are unknown in every capture and macro inputs are not observed.\n\n";
    r << "Model\n";
    for (const auto& note : design_.notes) r << "  " << note << "\n";
    r << "  nodes " << m.nodes.size() << ", sources " << m.sources.size() << ", observe points " << m.observes.size()
      << ", scan flops " << m.flops.size() << "\n";
    if (design_.falling_edge_flops.empty()) r << "  no flop is clocked on the falling edge\n";
    for (const auto& name : design_.falling_edge_flops) r << "  falling edge: " << name << "\n";
    r << "  " << collapsing_rule(m.model) << "\n\n";

    r << "Chain test\n";
    r << "  The 0011 stream runs through every chain for " << chain_.cycles << " cycles. It detects every fault on the scan\n"
      << "  path (" << chain_.scan_path << " faults) and every clock path fault that stops the clock of a chain flop or\n"
      << "  latch (" << chain_.clock_path << ").";
    if (m.model == FaultModel::StuckAt) {
      r << " A scan enable fault that deasserts SE below it counts when the last\n"
        << "  affected flop of a chain captures a known D that differs from the good shift's bit, with that flop and\n"
        << "  every flop after the first affected one in its chain taken as unknown, and the bit reaches scan_out\n"
        << "  within the test (" << chain_.scan_enable << "). A clock gate SE fault counts when, at the first cycle\n"
        << "  at which the faulty shift departs from the good one, the closed gate holds a known bit in the last\n"
        << "  gated flop of a chain that should have changed (" << chain_.clock_gate << "). Enable tree nets that also\n"
        << "  feed functional logic are left to the patterns (" << chain_.enable_tree_skipped << " faults).\n";
    } else {
      r << " For transition faults the same scan path and clock path rules apply,\n"
        << "  the old value taking the place of the stuck value, because the stream makes both transitions at every\n"
        << "  scan path pin.\n";
    }
    r << "  A lockup latch clock stuck at its transparent level leaves the shift working in a zero-delay model, so\n"
      << "  those faults (" << chain_.transparent_latch_clock << ") go on to the patterns, where the model finds them redundant.\n\n";

    r << "Phases\n";
    if (m.model == FaultModel::StuckAt)
      r << "  random: " << random_batches_ << " batches of 64, " << phase_seconds_[0] << " s\n";
    r << "  deterministic: " << deterministic_rounds_ << " rounds, " << generate_calls_ << " generator calls, "
      << compaction_merges_ << " faults merged into other cubes (first-fit and dynamic), " << splits_ << " patterns split, " << phase_seconds_[1]
      << " s\n";
    r << "  reverse-order compaction: " << patterns_before_compaction_ << " patterns down to " << patterns_.size() << ", "
      << phase_seconds_[2] << " s\n";
    r << "  classification: " << phase_seconds_[3] << " s\n";
    r << "  SAT generator after a PODEM abort (Z3, resource limit " << uint64_t(options_.effort) * kSatResourcePerBacktrack
      << " a call): " << sat_calls_ << " calls, " << sat_detected_ << " cubes, " << sat_untestable_ << " proved untestable, "
      << sat_aborted_ << " aborted, " << sat_defects_ << " cubes that simulation did not confirm, " << sat_too_large_
      << " not tried because the cone has over " << kSatConeNodes << " nodes\n";
    r << "  faults (collapsed) with a cube but no detecting pattern: " << lost_cubes_ << " whose cube alone detects them in simulation, "
      << unconfirmed_cubes_ << " whose cube does not\n";
    if (m.model == FaultModel::Transition)
      r << "  transition faults (collapsed) untestable with every constraint lifted: " << counterpart_redundant_
        << " redundant (stuck-at side untestable with every state free), " << no_launch_
        << " untestable because launch off capture cannot launch them\n";
    r << "\n";

    r << "Classes (uncollapsed, collapsed)\n";
    for (int c = kDT; c < kClassCount; ++c) {
      std::snprintf(buffer, sizeof buffer, "  %-3s %10llu %10llu\n", kClassNames[c],
                    static_cast<unsigned long long>(uncollapsed[c]), static_cast<unsigned long long>(collapsed[c]));
      r << buffer;
    }
    r << "\nUntested faults by cause (uncollapsed)\n";
    for (const auto& [cause, n] : by_cause) {
      std::snprintf(buffer, sizeof buffer, "  %-50s %10llu\n", cause.c_str(), static_cast<unsigned long long>(n));
      r << buffer;
    }
    r << "\nFaults by unit (uncollapsed)\n";
    std::snprintf(buffer, sizeof buffer, "  %-16s %9s %8s %8s %8s %8s %8s %8s %8s %8s\n", "unit", "faults", "DT", "DC", "PD", "UC",
                  "UB", "UO", "RE", "AB");
    r << buffer;
    for (const auto& [unit, row] : by_unit) {
      std::snprintf(buffer, sizeof buffer, "  %-16s %9llu %8llu %8llu %8llu %8llu %8llu %8llu %8llu %8llu\n", unit.c_str(),
                    (unsigned long long)row[kClassCount], (unsigned long long)row[kDT], (unsigned long long)row[kDC],
                    (unsigned long long)row[kPD], (unsigned long long)row[kUC], (unsigned long long)row[kUB],
                    (unsigned long long)row[kUO], (unsigned long long)row[kRE], (unsigned long long)row[kAB]);
      r << buffer;
    }
    if (m.model == FaultModel::Transition) {
      uint32_t most = 0;
      for (const auto& p : patterns_) most = std::max(most, p.launch);
      uint32_t most_definite = 0, most_possible = 0;
      for (const auto& p : patterns_) {
        most_definite = std::max(most_definite, p.launch_definite);
        most_possible = std::max(most_possible, p.launch_possible);
      }
      r << "\nLaunch switching: flops that change, or may change, at the launch pulse\n";
      r << "  A flop that captures an unknown counts as a change against the limit.\n";
      r << "  maximum " << most << " (definite changes at most " << most_definite << ", possible at most " << most_possible
        << "), limit " << (options_.launch_limit ? std::to_string(options_.launch_limit) : "none") << "\n";
    }

    r << "\n# Figures for scripts\n";
    auto key = [&](const std::string& name, const std::string& value) { r << name << " " << value << "\n"; };
    auto num = [](double v) {
      char b[64];
      std::snprintf(b, sizeof b, "%.3f", v);
      return std::string(b);
    };
    key("level", options_.top);
    key("set", m.model == FaultModel::StuckAt ? "stuck-at" : "transition");
    key("free_ports", options_.free_ports ? "1" : "0");
    key("faults_uncollapsed", std::to_string(all));
    key("faults_collapsed", std::to_string(all_collapsed));
    for (int c = kDT; c < kClassCount; ++c) {
      key(std::string("uncollapsed_") + kClassNames[c], std::to_string(uncollapsed[c]));
      key(std::string("collapsed_") + kClassNames[c], std::to_string(collapsed[c]));
    }
    key("fault_coverage", num(fault_coverage));
    key("test_coverage", num(test_coverage));
    key("fault_coverage_collapsed", num(fault_coverage_c));
    key("test_coverage_collapsed", num(test_coverage_c));
    key("patterns", std::to_string(patterns_.size()));
    key("longest_chain", std::to_string(longest));
    key("chain_test_cycles", std::to_string(chain_.cycles));
    key("tester_cycles", std::to_string(cycles));
    key("tester_time_us", num(tester_us));
    key("threads", std::to_string(options_.threads));
    key("seed", std::to_string(options_.seed));
    key("effort", std::to_string(options_.effort));
    char hex[32];
    std::snprintf(hex, sizeof hex, "%016llx", static_cast<unsigned long long>(checksum));
    key("patterns_checksum", hex);
    key("sat_calls", std::to_string(sat_calls_));
    key("sat_defects", std::to_string(sat_defects_));
    key("sat_cone_over_cap", std::to_string(sat_too_large_));
    if (m.model == FaultModel::Transition) {
      uint32_t most = 0;
      for (const auto& p : patterns_) most = std::max(most, p.launch);
      uint32_t most_definite = 0, most_possible = 0;
      for (const auto& p : patterns_) {
        most_definite = std::max(most_definite, p.launch_definite);
        most_possible = std::max(most_possible, p.launch_possible);
      }
      key("launch_max", std::to_string(most));
      key("launch_limit", options_.launch_limit ? std::to_string(options_.launch_limit) : "none");
      key("launch_definite_max", std::to_string(most_definite));
      key("launch_possible_max", std::to_string(most_possible));
      for (size_t p = 0; p < patterns_.size(); ++p) r << "launch " << p << " " << patterns_[p].launch << "\n";
      for (size_t p = 0; p < patterns_.size(); ++p)
        r << "launch_split " << p << " " << patterns_[p].launch_definite << " " << patterns_[p].launch_possible << "\n";
    }
    key("engine_seconds", num(seconds_since_start()));
    write_file("report.txt", r.str());
    log_line("fault coverage " + num(fault_coverage) + "%, test coverage " + num(test_coverage) + "%, " +
             std::to_string(patterns_.size()) + " patterns, " + num(seconds) + " s");
  }
};

}  // namespace

int run_engine(const Options& options) {
  Engine engine(options);
  return engine.run();
}

}  // namespace atpg
