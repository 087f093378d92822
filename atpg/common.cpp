#include "common.h"

#include <chrono>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <memory>
#include <mutex>
#include <sstream>

namespace atpg {

namespace {
const auto start_time = std::chrono::steady_clock::now();
std::mutex log_mutex;
}  // namespace

double seconds_since_start() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start_time).count();
}

void log_line(const std::string& text) {
  std::lock_guard<std::mutex> lock(log_mutex);
  char stamp[32];
  std::snprintf(stamp, sizeof stamp, "[%8.1f s] ", seconds_since_start());
  std::cerr << stamp << text << std::endl;
}

std::string read_text_file(const std::string& path) {
  bool gzipped = path.size() > 3 && path.compare(path.size() - 3, 3, ".gz") == 0;
  if (!gzipped) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw Error("cannot read " + path);
    std::ostringstream text;
    text << in.rdbuf();
    return text.str();
  }

  // Compressed Liberty goes through gzip, so a missing tool or a bad file ends the run
  std::ifstream probe(path, std::ios::binary);
  if (!probe) throw Error("cannot read " + path);
  std::string quoted = "'";
  for (char c : path) {
    if (c == '\'') quoted += "'\\''";
    else quoted += c;
  }
  quoted += "'";
  FILE* pipe = popen(("gzip -dc " + quoted).c_str(), "r");
  if (!pipe) throw Error("cannot run gzip for " + path);
  std::string text;
  char buffer[1 << 16];
  size_t got;
  while ((got = fread(buffer, 1, sizeof buffer, pipe)) > 0) text.append(buffer, got);
  int status = pclose(pipe);
  if (status != 0) throw Error("gzip failed on " + path);
  return text;
}

std::vector<std::string> split_words(const std::string& text) {
  std::vector<std::string> words;
  std::istringstream in(text);
  std::string word;
  while (in >> word) words.push_back(word);
  return words;
}

void parallel_for(unsigned threads, size_t count, size_t chunk,
                  const std::function<void(size_t, size_t, unsigned)>& body) {
  if (count == 0) return;
  if (chunk == 0) chunk = 1;
  if (threads <= 1 || count <= chunk) {
    for (size_t begin = 0; begin < count; begin += chunk) body(begin, std::min(count, begin + chunk), 0);
    return;
  }
  std::atomic<size_t> next{0};
  std::vector<std::thread> workers;
  std::exception_ptr failure;
  std::mutex failure_mutex;
  for (unsigned t = 0; t < threads; ++t) {
    workers.emplace_back([&, t] {
      try {
        for (;;) {
          size_t begin = next.fetch_add(chunk);
          if (begin >= count) break;
          body(begin, std::min(count, begin + chunk), t);
        }
      } catch (...) {
        std::lock_guard<std::mutex> lock(failure_mutex);
        if (!failure) failure = std::current_exception();
        next.store(count);
      }
    });
  }
  for (auto& worker : workers) worker.join();
  if (failure) std::rethrow_exception(failure);
}

uint64_t mix_seed(uint64_t seed, uint64_t stream) {
  Random random(seed ^ (stream * 0xD1B54A32D192ED03ull));
  random.next();
  return random.next();
}

}  // namespace atpg
