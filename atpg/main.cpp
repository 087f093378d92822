#include <cstring>
#include <iostream>

#include "common.h"
#include "engine.h"

namespace {

const char* kUsage =
    "usage: esp_atpg --liberty FILE... --verilog FILE... --top MODULE --chains FILE\n"
    "                --clock PORT --scan-enable PORT --hold PORT=0|1 ...\n"
    "                --model stuck-at|transition --threads N --seed N --effort BACKTRACKS\n"
    "                [--launch-limit FLOPS] [--free-ports] --out DIR\n"
    "\n"
    "Generates scan test patterns for a full-scan netlist and grades them by fault simulation.\n"
    "Liberty and Verilog take one or more files each (a .gz Liberty is read through gzip). The\n"
    "chain file is checked against the chains traced in the netlist. Held ports keep their value\n"
    "in shift and capture, the scan enable is 1 in shift and 0 in capture, and every other input\n"
    "is unknown unless --free-ports is given, which also observes every output. The transition\n"
    "model launches off the capture clock; --launch-limit splits patterns that switch more flops\n"
    "than given at the launch pulse. DIR receives patterns.txt, faults.txt and report.txt.\n"
    "The exit status is 0 only when every file was written.\n";

}  // namespace

int main(int argc, char** argv) {
  using namespace atpg;
  Options options;
  bool model_given = false;
  try {
    std::vector<std::string>* list = nullptr;
    for (int i = 1; i < argc; ++i) {
      std::string arg = argv[i];
      auto value = [&]() -> std::string {
        if (i + 1 >= argc) throw Error(arg + " needs a value");
        return argv[++i];
      };
      auto number = [&](const std::string& text) -> unsigned long long {
        size_t used = 0;
        unsigned long long v = 0;
        try {
          v = std::stoull(text, &used);
        } catch (...) {
          used = 0;
        }
        if (used != text.size() || text.empty() || text[0] == '-') throw Error(arg + " takes a number, not " + text);
        return v;
      };
      if (arg.rfind("--", 0) == 0) list = nullptr;
      if (arg == "--help" || arg == "-h") {
        std::cout << kUsage;
        return 0;
      } else if (arg == "--liberty") {
        list = &options.liberty;
      } else if (arg == "--verilog") {
        list = &options.verilog;
      } else if (arg == "--top") {
        options.top = value();
      } else if (arg == "--chains") {
        options.chains = value();
      } else if (arg == "--clock") {
        options.clock = value();
      } else if (arg == "--scan-enable") {
        options.scan_enable = value();
      } else if (arg == "--hold") {
        std::string v = value();
        size_t eq = v.find('=');
        if (eq == std::string::npos || eq + 2 != v.size() || (v[eq + 1] != '0' && v[eq + 1] != '1'))
          throw Error("--hold takes PORT=0 or PORT=1, not " + v);
        options.holds.push_back({v.substr(0, eq), v[eq + 1] == '1' ? V1 : V0});
      } else if (arg == "--model") {
        std::string v = value();
        if (v == "stuck-at") options.model = FaultModel::StuckAt;
        else if (v == "transition") options.model = FaultModel::Transition;
        else throw Error("--model takes stuck-at or transition, not " + v);
        model_given = true;
      } else if (arg == "--threads") {
        options.threads = static_cast<unsigned>(number(value()));
        if (options.threads < 1 || options.threads > 64) throw Error("--threads takes 1 to 64");
      } else if (arg == "--seed") {
        options.seed = number(value());
      } else if (arg == "--effort") {
        options.effort = static_cast<uint32_t>(number(value()));
      } else if (arg == "--launch-limit") {
        options.launch_limit = static_cast<uint32_t>(number(value()));
        if (options.launch_limit == 0) throw Error("--launch-limit must be at least 1");
      } else if (arg == "--free-ports") {
        options.free_ports = true;
      } else if (arg == "--out") {
        options.out = value();
      } else if (list && arg.rfind("--", 0) != 0) {
        list->push_back(arg);
      } else {
        throw Error("unknown argument " + arg + " (see --help)");
      }
    }
    if (options.liberty.empty()) throw Error("no --liberty file");
    if (options.verilog.empty()) throw Error("no --verilog file");
    if (options.top.empty()) throw Error("no --top module");
    if (options.chains.empty()) throw Error("no --chains file");
    if (options.out.empty()) throw Error("no --out folder");
    if (!model_given) throw Error("no --model");
    if (options.launch_limit && options.model != FaultModel::Transition)
      throw Error("--launch-limit applies to the transition model only");
    return run_engine(options);
  } catch (const std::exception& e) {
    std::cerr << "esp_atpg: error: " << e.what() << std::endl;
    return 1;
  }
}
