// Bit-parallel three-valued simulation, 64 patterns a word
#pragma once

#include <cstdint>
#include <vector>

#include "model.h"

namespace atpg {

// A bit set in zero means 0, in one means 1, in neither X
struct Word {
  uint64_t zero = 0, one = 0;
  bool operator==(const Word& o) const { return zero == o.zero && one == o.one; }
  bool operator!=(const Word& o) const { return !(*this == o); }
};

inline Word word_of(Value v) {
  Word w;
  if (v == V0) w.zero = ~0ull;
  if (v == V1) w.one = ~0ull;
  return w;
}

// Source values of up to 64 patterns: one word per source
struct Batch {
  std::vector<Word> sources;
  uint64_t valid = 0;   // patterns present
  int count = 0;
};

class Simulator {
 public:
  Simulator(const Model& model, Relax level);

  // Good machine values of every node
  void good(const Batch& batch, std::vector<Word>& values) const;

  // Per-thread scratch for fault propagation
  struct Scratch {
    std::vector<Word> faulty;
    std::vector<uint32_t> stamp;
    std::vector<uint32_t> heap;
    uint32_t epoch = 0;
  };
  Scratch make_scratch() const;

  // Bits of patterns that detect the fault, and of those that possibly detect it
  void detect(const Fault& fault, const std::vector<Word>& good, uint64_t valid, Scratch& scratch, uint64_t& detected,
              uint64_t& possible) const;

  bool reachable(uint32_t node) const { return reach_[node]; }
  const Model& model() const { return model_; }

 private:
  const Model& model_;
  std::vector<uint8_t> observed_;
  std::vector<uint8_t> reach_;
};

Word evaluate_node(const Model& model, uint32_t index, const std::vector<Word>& values);

}  // namespace atpg
