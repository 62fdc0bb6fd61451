// Upset targets found in the elaborated design, and the flips themselves.
#include "svdpi.h"
#include "vpi_user.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <set>
#include <string>
#include <vector>

// CLASSES
// Kept in step with the class numbers in tb_upset.sv.
enum { PROTECTED_FLOP = 0, HOST_WORD = 1, TABLE_WORD = 2, DATAPATH_WORD = 3, DATAPATH_FLOP = 4,
       QUIET_FLOP = 5, COUNTER_WORD = 6, HELD_FLOP = 7, CLASSES = 8 };

struct Target {
  vpiHandle handle;   // variable, or memory word
  int width;
  std::string name;
  std::string owner;  // module that holds the copy or RAM
  int group;          // register of a copy, or generate index of a RAM
  int address;        // word within its RAM
  int word_group;     // copies of the same word in voted RAMs, or -1
  vpiHandle clock;    // clock of a register copy, or null
};

static std::vector<Target> targets[CLASSES];
static std::map<std::string, int> registers;            // scope of a copy's register
static std::vector<std::vector<int>> copies;            // copies of each register
static std::map<std::pair<int, int>, int> last_flip;    // flipped value of a copy bit
static std::map<std::string, int> word_keys;            // word of a voted RAM, copy index left out
static std::vector<std::vector<int>> word_copies;       // copies of each such word
static std::vector<std::string> problems;               // targets not reached or not classed
static std::vector<std::string> summary;                // RAMs and copies found, by owner
static vpiHandle scrub_address = nullptr;

static bool starts_with(const std::string& text, const char* prefix) {
  return text.compare(0, std::strlen(prefix), prefix) == 0;
}

static vpiHandle by_name(const std::string& name) {
  return vpi_handle_by_name(const_cast<PLI_BYTE8*>(name.c_str()), nullptr);
}

// Generate index nearest the end of a scope name, or -1.
static int last_index(const std::string& name) {
  size_t open = name.rfind('[');
  return open == std::string::npos ? -1 : std::atoi(name.c_str() + open + 1);
}

// Name of a RAM with the index of its gen_copy scope left out, or empty for a RAM without copies.
static std::string copy_key(const std::string& name) {
  size_t open = name.find("gen_copy[");
  if (open == std::string::npos) return "";
  size_t close = name.find(']', open);
  return name.substr(0, open) + "gen_copy[*" + name.substr(close);
}

static void add_words(int cls, vpiHandle memory, const std::string& name, const std::string& owner) {
  int words = vpi_get(vpiSize, memory);
  std::string key = cls == HOST_WORD || cls == COUNTER_WORD ? copy_key(name) : "";
  if ((cls == HOST_WORD || cls == COUNTER_WORD) && key.empty()) problems.push_back(name + " has no gen_copy scope");
  for (int i = 0; i < words; i++) {
    vpiHandle word = vpi_handle_by_index(memory, i);
    if (!word) {
      problems.push_back(name + "[" + std::to_string(i) + "] not reachable");
      continue;
    }
    int group = -1;
    if (!key.empty()) {
      auto found = word_keys.emplace(key + "[" + std::to_string(i) + "]", int(word_copies.size()));
      if (found.second) word_copies.emplace_back();
      group = found.first->second;
      word_copies[group].push_back(int(targets[cls].size()));
    }
    targets[cls].push_back({word, vpi_get(vpiSize, word), name + "[" + std::to_string(i) + "]", owner,
                            last_index(name), i, group, nullptr});
  }
}

// HIERARCHY WALK
// Scope iteration can reach one scope along more than one path, so every module scope is
// collected once by name first and sorted afterwards.
struct Scope {
  vpiHandle handle;
  std::string def;
};

static std::map<std::string, Scope> scopes;

static void walk(vpiHandle scope) {
  vpiHandle children = vpi_iterate(vpiInternalScope, scope);
  if (!children) return;
  while (vpiHandle child = vpi_scan(children)) {
    std::string full = vpi_get_str(vpiFullName, child);
    if (scopes.count(full)) continue;
    const char* def = vpi_get(vpiType, child) == vpiModule ? vpi_get_str(vpiDefName, child) : nullptr;
    scopes[full] = {child, def ? def : ""};
    walk(child);
  }
}

// Nearest enclosing module instance, generate blocks skipped.
static std::string parent_def(const std::string& full, std::string* parent = nullptr) {
  std::string name = full;
  for (size_t dot = name.rfind('.'); dot != std::string::npos; dot = name.rfind('.')) {
    name = name.substr(0, dot);
    auto found = scopes.find(name);
    if (found != scopes.end() && !found->second.def.empty()) {
      if (parent) *parent = name;
      return found->second.def;
    }
  }
  return "";
}

// Module names without the parameter suffix that Verilator may add.
static std::string base(const std::string& def) {
  size_t cut = def.find("__");
  return cut == std::string::npos ? def : def.substr(0, cut);
}

// A copy belongs to a triplicated register, to the voted register of corrected words ahead of
// the quiet widening, or to one of the independent quiet-sum copies after it. A RAM is classed
// by the module that holds it, and a RAM under a table arbiter by the module above the arbiter.
static void sort_scopes() {
  std::map<std::string, int> found;
  std::set<std::string> seen;
  for (auto& [full, scope] : scopes) {
    std::string def = base(scope.def);
    if (def == "tmr_copy") {
      vpiHandle flop = by_name(full + ".without_reset.state");
      if (!flop) flop = by_name(full + ".q");
      std::string owner_scope;
      std::string owner = base(parent_def(full, &owner_scope));
      int cls = owner == "tmr_reg" || owner == "tmr_reg_nr" ? PROTECTED_FLOP : -1;
      if (owner == "pileup_entry" && full.find(".g_held[") != std::string::npos) {
        cls = HELD_FLOP;
        owner_scope += ".g_held";
      } else if (owner == "pileup_entry" && full.find(".g_copy[") != std::string::npos) {
        cls = QUIET_FLOP;
        owner_scope += ".g_copy";
      }
      std::string leaf = full.substr(full.rfind('.') + 1);
      if (cls < 0 && owner.empty() && (leaf == "flop0" || leaf == "flop1" || leaf == "flop2")) {
        // No module scope above the copy, so its register is known by the copy's name only
        cls = PROTECTED_FLOP;
        owner = "a register found by name";
        owner_scope = full.substr(0, full.rfind('.'));
      }
      vpiHandle clock = by_name(full + ".clk");
      if (!flop || cls < 0) {
        problems.push_back(full + (flop ? " is a copy under " + owner + ", not classed" : " not reachable"));
        continue;
      }
      if (!clock) {
        problems.push_back(full + ".clk not reachable");
        continue;
      }
      auto reg = registers.emplace(owner_scope, int(copies.size()));
      if (reg.second) copies.emplace_back();
      copies[reg.first->second].push_back(int(targets[cls].size()));
      found[std::string(cls == QUIET_FLOP ? "quiet-sum copy" : cls == HELD_FLOP ? "corrected-word copy" : "register copy") +
            " bits under " + owner] += vpi_get(vpiSize, flop);
      // Named by the unit that holds the register
      std::string unit = cls == PROTECTED_FLOP ? base(parent_def(owner_scope)) : owner;
      targets[cls].push_back({flop, vpi_get(vpiSize, flop), full, unit, reg.first->second, 0, -1, clock});

    } else if (def == "tdp_ram") {
      if (!seen.insert(full).second) {
        problems.push_back(full + " reached twice");
        continue;
      }
      vpiHandle memory = by_name(full + ".mem");
      std::string parent;
      std::string owner = base(parent_def(full, &parent));
      if (owner == "table_arbiter") owner = base(parent_def(parent));
      int cls = owner == "ctrl_regs" ? HOST_WORD
              : owner == "proc_counters" ? COUNTER_WORD
              : owner == "gain_tables" || owner == "pileup" ? TABLE_WORD
              : owner == "lane_array" || owner == "grid_store" || owner == "out_formatter" ? DATAPATH_WORD
              : -1;
      // Not flipped: the spy snapshot, the Ethernet receive ring and the flash page buffer hold
      // data in flight, and the case never sends a flash command.
      if (owner == "spy" || owner == "eth_rx_buffer" || owner == "spi_flash") {
        found["RAM under " + owner + ", not flipped"] += 1;
        continue;
      }
      if (!memory || cls < 0) {
        problems.push_back(full + (memory ? " is a RAM under " + owner + ", not classed" : " not reachable"));
        continue;
      }
      add_words(cls, memory, full, owner);
      found["RAM under " + owner + " (" + std::to_string(vpi_get(vpiSize, memory)) + " words)"] += 1;

    } else if (def == "deskew_reader") {
      vpiHandle vars = vpi_iterate(vpiReg, scope.handle);
      while (vars) {
        vpiHandle var = vpi_scan(vars);
        if (!var) break;
        targets[DATAPATH_FLOP].push_back({var, vpi_get(vpiSize, var), vpi_get_str(vpiFullName, var),
                                          "deskew_reader", 0, 0, -1, nullptr});
      }

    } else if (def == "scrub_pacer") {
      scrub_address = by_name(full + ".address");
      if (!scrub_address) problems.push_back(full + ".address not reachable");
    }
  }
  for (auto& [what, count] : found) summary.push_back(std::to_string(count) + " x " + what);
  if (!scrub_address) problems.push_back("no scrub_pacer found");
}

// DPI
extern "C" int upset_scan() {
  for (auto& list : targets) list.clear();
  registers.clear();
  copies.clear();
  last_flip.clear();
  word_keys.clear();
  word_copies.clear();
  problems.clear();
  summary.clear();
  scopes.clear();
  scrub_address = nullptr;
  walk(nullptr);
  sort_scopes();
  return int(problems.size());
}

extern "C" const char* upset_problem(int index) { return problems[index].c_str(); }

extern "C" int upset_summary_count() { return int(summary.size()); }

extern "C" const char* upset_summary(int index) { return summary[index].c_str(); }

extern "C" int upset_count(int cls) { return int(targets[cls].size()); }

extern "C" int upset_width(int cls, int index) { return targets[cls][index].width; }

extern "C" const char* upset_name(int cls, int index) { return targets[cls][index].name.c_str(); }

extern "C" const char* upset_owner(int cls, int index) { return targets[cls][index].owner.c_str(); }

extern "C" int upset_group(int cls, int index) { return targets[cls][index].group; }

extern "C" int upset_address(int cls, int index) { return targets[cls][index].address; }

// Index of the word at address of the RAM with the given owner and generate index, or -1.
extern "C" int upset_find(int cls, const char* owner, int group, int address) {
  for (size_t i = 0; i < targets[cls].size(); i++) {
    const Target& target = targets[cls][i];
    if (target.owner == owner && target.group == group && target.address == address) return int(i);
  }
  return -1;
}

extern "C" int upset_scrub_address() {
  s_vpi_value value;
  value.format = vpiIntVal;
  vpi_get_value(scrub_address, &value);
  return value.value.integer;
}

static std::vector<s_vpi_vecval> read_value(const Target& target) {
  s_vpi_value value;
  value.format = vpiVectorVal;
  vpi_get_value(target.handle, &value);
  return std::vector<s_vpi_vecval>(value.value.vector, value.value.vector + (target.width + 31) / 32);
}

// Level of a register copy's clock, or -1 for a target without one.
extern "C" int upset_clock(int cls, int index) {
  vpiHandle clock = targets[cls][index].clock;
  if (!clock) return -1;
  s_vpi_value value;
  value.format = vpiIntVal;
  vpi_get_value(clock, &value);
  return value.value.integer;
}

// Flips one bit and returns its new value.
extern "C" int upset_flip(int cls, int index, int position) {
  Target& target = targets[cls][index];
  std::vector<s_vpi_vecval> words = read_value(target);
  words[position / 32].aval ^= 1u << (position % 32);
  s_vpi_value value;
  value.format = vpiVectorVal;
  value.value.vector = words.data();
  vpi_put_value(target.handle, &value, nullptr, vpiNoDelay);
  int flipped = (words[position / 32].aval >> (position % 32)) & 1;
  if (cls == PROTECTED_FLOP || cls == QUIET_FLOP) last_flip[{cls * 1000000 + index, position}] = flipped;
  return flipped;
}

static int bit_of(const Target& target, int position) {
  std::vector<s_vpi_vecval> words = read_value(target);
  return (words[position / 32].aval >> (position % 32)) & 1;
}

// Copies of a flip-flop's register, itself included, that hold the same value at position.
// After a single upset this is one, and two or three mean the vote now carries the upset.
extern "C" int upset_agree(int cls, int index, int position) {
  int own = bit_of(targets[cls][index], position);
  int same = 0;
  for (int other : copies[targets[cls][index].group]) same += bit_of(targets[cls][other], position) == own;
  return same;
}

// The bit of a copy may change by normal loads, so for a flipped copy of a triplicated
// register the answer is its flipped value while the copies still disagree on that bit, and
// the other value once they agree again. Quiet-sum copies load every clock, so their own bit
// is returned.
extern "C" int upset_bit(int cls, int index, int position) {
  if (cls != PROTECTED_FLOP) return bit_of(targets[cls][index], position);
  auto flipped = last_flip.find({cls * 1000000 + index, position});
  int own = bit_of(targets[cls][index], position);
  if (flipped == last_flip.end()) return own;
  for (int other : copies[targets[cls][index].group])
    if (bit_of(targets[cls][other], position) != own) return flipped->second;
  return !flipped->second;
}

// 1 when every RAM copy of the word holds the same value at position, 0 when they differ, and
// -1 for a word without copies. A counter word can change by its own count, so a flip is
// judged by the copies agreeing again rather than by the value of its bit.
extern "C" int upset_copies_agree(int cls, int index, int position) {
  int group = targets[cls][index].word_group;
  if (group < 0) return -1;
  int own = bit_of(targets[cls][index], position);
  for (int other : word_copies[group])
    if (bit_of(targets[cls][other], position) != own) return 0;
  return 1;
}
