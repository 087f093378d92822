// Shared helpers of the pattern generation engine
#pragma once

#include <atomic>
#include <cstdint>
#include <functional>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

namespace atpg {

struct Error : std::runtime_error {
  explicit Error(const std::string& message) : std::runtime_error(message) {}
};

std::string read_text_file(const std::string& path);
std::vector<std::string> split_words(const std::string& text);
double seconds_since_start();
void log_line(const std::string& text);

// Runs body(begin, end) over [0, count) in chunks on up to threads threads. Every index is
// handled exactly once, so results written per index do not depend on the thread count.
void parallel_for(unsigned threads, size_t count, size_t chunk,
                  const std::function<void(size_t, size_t, unsigned)>& body);

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed) {}
  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
};

uint64_t mix_seed(uint64_t seed, uint64_t stream);

}  // namespace atpg
