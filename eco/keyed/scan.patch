diff --git a/tb/gates/key_search.py b/tb/gates/key_search.py
new file mode 100755
index 0000000..408f7ed
--- /dev/null
+++ b/tb/gates/key_search.py
@@ -0,0 +1,463 @@
+#!/usr/bin/env python3
+import argparse
+import re
+import sys
+
+VERDICT = "key search tiller_top"
+WORD = 32
+MASK = 0xFFFFFFFF
+
+# Registers that a key passes through, as the specification's table of the
+# keyed reset lists them: 8 at the top, 5 in each lane and 3 in each engine.
+KEY_PATH = re.compile(r"u_ingress\.(head|skid|beat)_data|u_dispatch\.key_data|u_dispatch\.g_lane\[[0-3]\]\.u_lane\.job_data"
+                      r"|u_lane[0-3]/((request|operand)_data|passed_value|u_key_slots\.g_slot\[[01]\]\.key"
+                      r"|g_engine\[[0-2]\]\.u_engine\.(own|state|h_k_w))")
+KEY_PATH_REGISTERS = 8 + 4 * 5 + 12 * 3
+
+# Zero key, zero children, level 0, index 0: the first check value of the
+# specification and every engine's own after the walk.
+WALK_DIGEST = 0x2048277cf8899e4b5f32d2159b00c22ab55c45ed64d1ebf3f25b77f116a80e08
+COUNTING_DIGEST = 0x09bc51032f2f33a8614a68e3ee743c6afa5eabfd5eb3dd5d4091f0a75aa4fd34
+
+# Registers read directly besides every flop, 256 bits each
+PEEK_LANE = {
+    "own": ("g_engine[{}].u_engine.own", 3),
+    "key_slot": ("u_key_slots.g_slot[{}].key", 2),
+}
+PEEK_TOP = ["u_dispatch.key_data", "u_ingress.head_data", "u_ingress.skid_data", "u_ingress.beat_data"]
+
+# u_lane0/g_engine[1].u_engine.own[5]$_DFFE_PP_ is bit 5 of
+# u_lane0/g_engine[1].u_engine.own, and a name without an index is bit 0.
+FLOP_NAME = re.compile(r"^(?P<register>.*?)(?:\[(?P<bit>\d+)\])?(?:\$_[A-Za-z0-9_]+_)?$")
+
+
+class SearchError(Exception):
+    pass
+
+
+def fail(message):
+    raise SearchError(message)
+
+
+# CHAIN POSITIONS
+def read_positions(path):
+    chains = {}
+    with open(path) as handle:
+        for number, line in enumerate(handle, 1):
+            fields = line.split()
+            if len(fields) != 4 or not all(field.isdigit() for field in fields[:3]) or fields[2] not in ("0", "1"):
+                fail(f"{path} line {number} unread: {line.strip()[:80]}")
+            chain, position, parity, flop = int(fields[0]), int(fields[1]), int(fields[2]), fields[3]
+            chains.setdefault(chain, [])
+            if position != len(chains[chain]):
+                fail(f"{path} line {number}: chain {chain} position {position} out of order")
+            chains[chain].append((flop, parity))
+    if not chains or sorted(chains) != list(range(len(chains))):
+        fail(f"{path}: chains {sorted(chains)} are not 0 to N - 1")
+    return [chains[chain] for chain in range(len(chains))]
+
+
+def register_bit(flop):
+    match = FLOP_NAME.match(flop)
+    if not match.group("register"):
+        fail(f"no register name in flop {flop}")
+    return match.group("register"), int(match.group("bit") or 0)
+
+
+# PEEKS
+# A lane's flops are INSTANCE/FLOP. Every flop name is written escaped.
+def hierarchical(flop):
+    *blocks, name = flop.split("/")
+    return "dut." + "".join(f"{block}." for block in blocks) + f"\\{name} .QN"
+
+
+def register_read(registers, name):
+    bits = registers.get(name, {})
+    if sorted(bits) != list(range(256)):
+        fail(f"register {name} has {len(bits)} scan flops, not bits 255 to 0")
+    return "~{" + ", ".join(hierarchical(bits[bit]) for bit in range(255, -1, -1)) + "}"
+
+
+def peek_function(name, arguments, selector, cases):
+    lines = [f"function automatic logic [255:0] {name}({arguments});", f"  case ({selector})"]
+    lines += [f"    {label}: return {read};" for label, read in cases]
+    return lines + ["    default: return 'x;", "  endcase", "endfunction", ""]
+
+
+def write_peeks(chains, path):
+    registers = {}
+    for chain in chains:
+        for flop, _ in chain:
+            register, bit = register_bit(flop)
+            registers.setdefault(register, {})[bit] = flop
+    lines = ["// Written by key_search.py peeks: direct reads of the scan flops, stored value = ~QN.",
+             f"localparam int PEEK_FLOPS = {sum(len(chain) for chain in chains)};", ""]
+
+    # every flop in chain order
+    lines.append("function automatic void peek_flops(ref logic values [PEEK_FLOPS]);")
+    index = 0
+    for chain in chains:
+        for flop, _ in chain:
+            lines.append(f"  values[{index}] = ~{hierarchical(flop)};")
+            index += 1
+    lines += ["endfunction", ""]
+
+    # lane and top registers
+    for group, (pattern, count) in PEEK_LANE.items():
+        cases = [(f"{{32'd{lane}, 32'd{which}}}", register_read(registers, f"u_lane{lane}/" + pattern.format(which)))
+                 for lane in range(4) for which in range(count)]
+        lines += peek_function(f"peek_{group}", "int lane, int which", "{lane, which}", cases)
+    cases = [(str(which), register_read(registers, name)) for which, name in enumerate(PEEK_TOP)]
+    lines += peek_function("peek_top", "int which", "which", cases)
+
+    with open(path, "w") as handle:
+        handle.write("\n".join(lines))
+    return index
+
+
+# SHA-256
+ROUND_K = [
+    0x428a2f98, 0x71374491, 0xb5c0fbcf, 0xe9b5dba5, 0x3956c25b, 0x59f111f1, 0x923f82a4, 0xab1c5ed5,
+    0xd807aa98, 0x12835b01, 0x243185be, 0x550c7dc3, 0x72be5d74, 0x80deb1fe, 0x9bdc06a7, 0xc19bf174,
+    0xe49b69c1, 0xefbe4786, 0x0fc19dc6, 0x240ca1cc, 0x2de92c6f, 0x4a7484aa, 0x5cb0a9dc, 0x76f988da,
+    0x983e5152, 0xa831c66d, 0xb00327c8, 0xbf597fc7, 0xc6e00bf3, 0xd5a79147, 0x06ca6351, 0x14292967,
+    0x27b70a85, 0x2e1b2138, 0x4d2c6dfc, 0x53380d13, 0x650a7354, 0x766a0abb, 0x81c2c92e, 0x92722c85,
+    0xa2bfe8a1, 0xa81a664b, 0xc24b8b70, 0xc76c51a3, 0xd192e819, 0xd6990624, 0xf40e3585, 0x106aa070,
+    0x19a4c116, 0x1e376c08, 0x2748774c, 0x34b0bcb5, 0x391c0cb3, 0x4ed8aa4a, 0x5b9cca4f, 0x682e6ff3,
+    0x748f82ee, 0x78a5636f, 0x84c87814, 0x8cc70208, 0x90befffa, 0xa4506ceb, 0xbef9a3f7, 0xc67178f2,
+]
+
+
+def rotate(value, amount):
+    return ((value >> amount) | (value << (WORD - amount))) & MASK
+
+
+def words(value, count=8):
+    return [(value >> (WORD * (count - 1 - i))) & MASK for i in range(count)]
+
+
+def binary(value, width=WORD):
+    return format(value, f"0{width}b")
+
+
+# trace collects a and e after every round and h + K + W of every round
+def compress(chaining, block, trace=None, label=""):
+    schedule = list(block)
+    for t in range(16, 64):
+        sigma0 = rotate(schedule[t - 15], 7) ^ rotate(schedule[t - 15], 18) ^ (schedule[t - 15] >> 3)
+        sigma1 = rotate(schedule[t - 2], 17) ^ rotate(schedule[t - 2], 19) ^ (schedule[t - 2] >> 10)
+        schedule.append((sigma1 + schedule[t - 7] + sigma0 + schedule[t - 16]) & MASK)
+    a, b, c, d, e, f, g, h = chaining
+    for t in range(64):
+        h_k_w = (h + ROUND_K[t] + schedule[t]) & MASK
+        choose = (e & f) ^ (~e & g)
+        temp1 = (h_k_w + (rotate(e, 6) ^ rotate(e, 11) ^ rotate(e, 25)) + choose) & MASK
+        temp2 = ((rotate(a, 2) ^ rotate(a, 13) ^ rotate(a, 22)) + ((a & b) ^ (a & c) ^ (b & c))) & MASK
+        a, b, c, d, e, f, g, h = (temp1 + temp2) & MASK, a, b, c, (d + temp1) & MASK, e, f, g
+        if trace is not None:
+            trace.append((h_k_w, f"{label} h + K + W of round {t}"))
+            trace.append((a, f"{label} a after round {t}"))
+            trace.append((e, f"{label} e after round {t}"))
+    return [(x + y) & MASK for x, y in zip(chaining, (a, b, c, d, e, f, g, h))]
+
+
+def node_padding(level, index):
+    block = [0] * 16
+    block[0] = 0x80000000
+    block[14] = (level << 16) | index
+    block[15] = 512
+    return block
+
+
+def keyed_node(key, left, right, level, index, trace=None, label=""):
+    chain_value = compress(words(key), words(left) + words(right), trace, f"{label} first block")
+    if trace is not None:
+        for i, word in enumerate(chain_value):
+            trace.append((word, f"{label} chaining value word {i}"))
+    digest = compress(chain_value, node_padding(level, index), trace, f"{label} second block")
+    return int("".join(f"{word:08x}" for word in digest), 16)
+
+
+def self_test():
+    counting = int(bytes(range(32)).hex(), 16)
+    for key, level, index, expected in ((0, 0, 0, WALK_DIGEST), (counting, 11, 5, COUNTING_DIGEST)):
+        if keyed_node(key, 0, 0, level, index) != expected:
+            fail(f"SHA-256 self-test: the keyed node of key {key:064x} at level {level}, index {index} "
+                 f"is not {expected:064x}")
+
+
+# TESTBENCH LOG
+def bits_of(text, length, what):
+    if len(text) != length or set(text) - set("01xz"):
+        fail(f"{what}: {len(text)} bits, not {length} of 0, 1, x or z")
+    return text.replace("z", "x")
+
+
+def read_log(path, chains):
+    keys = {}
+    nodes = []
+    scans = {}
+    peeks = {}
+    done = False
+    failures = []
+    notes = []
+    with open(path) as handle:
+        for line in handle:
+            line = line.rstrip("\n")
+            if line.startswith("FAIL"):
+                failures.append(line)
+            elif line.startswith("KEY "):
+                fields = line.split()
+                if len(fields) != 3 or not re.fullmatch(r"slot=[01]", fields[1]):
+                    fail(f"{path}: unread line {line[:80]}")
+                keys[f"slot {fields[1][-1]}"] = int(fields[2], 16)
+            elif line.startswith("NODE "):
+                fields = dict(field.split("=", 1) for field in line.split()[1:])
+                nodes.append({name: int(fields[name], 16) for name in ("key", "left", "right", "digest")} |
+                             {name: int(fields[name]) for name in ("level", "index")} | {"name": fields["name"]})
+            elif line.startswith(("SCAN ", "PEEK ")):
+                kind, chain, text = line.split()
+                chain = int(chain)
+                if chain >= len(chains):
+                    fail(f"{path}: {kind} of chain {chain}, which the trace does not have")
+                (scans if kind == "SCAN" else peeks)[chain] = bits_of(text, len(chains[chain]), f"{kind} chain {chain}")
+            elif line.startswith(("control: ", "bench: ")):
+                notes.append(line)
+                done = done or line == "bench: done"
+    if failures:
+        return None, failures, notes
+    if not done:
+        fail(f"{path}: the testbench did not finish (no line 'bench: done')")
+    if not keys or not nodes:
+        fail(f"{path}: no KEY or NODE line")
+    for chain in range(len(chains)):
+        if chain not in scans or chain not in peeks:
+            fail(f"{path}: no SCAN or PEEK line for chain {chain}")
+    return {"keys": keys, "nodes": nodes, "scans": scans, "peeks": peeks}, [], notes
+
+
+# PATTERNS
+def complement(text):
+    return text.translate(str.maketrans("01", "10"))
+
+
+# Every 32-bit window of each key and of its complement, bit 255 first, and
+# the eight aligned words bit-reversed
+def key_patterns(keys):
+    patterns = {}
+    for name, key in keys.items():
+        text = binary(key, 256)
+        for start in range(256 - WORD + 1):
+            window = text[start:start + WORD]
+            where = (f"{name} key word {start // WORD}" if start % WORD == 0
+                     else f"{name} key bits {255 - start}:{255 - start - WORD + 1}")
+            patterns.setdefault(window, where)
+            patterns.setdefault(complement(window), f"complement of {where}")
+        for word in range(8):
+            window = text[WORD * word:WORD * (word + 1)][::-1]
+            patterns.setdefault(window, f"{name} key word {word} bit-reversed")
+            patterns.setdefault(complement(window), f"complement of {name} key word {word} bit-reversed")
+    return patterns
+
+
+# The node digests are left out, because they arrive in configurations and
+# leave in write-backs.
+def derived_patterns(nodes, key_words):
+    patterns = {}
+    public = set(key_words)
+    for node in nodes:
+        public.update(words(node["left"]) + words(node["right"]) + words(node["digest"]))
+    for node in nodes:
+        trace = []
+        keyed_node(node["key"], node["left"], node["right"], node["level"], node["index"], trace, node["name"])
+        for value, label in trace:
+            if value in public or value in (0, MASK):
+                continue
+            patterns.setdefault(binary(value), label)
+            patterns.setdefault(complement(binary(value)), f"complement of {label}")
+    return patterns
+
+
+def windows(text, patterns, step=1):
+    for start in range(0, len(text) - WORD + 1, step):
+        label = patterns.get(text[start:start + WORD])
+        if label:
+            yield start, label
+
+
+# SCAN READ
+# A flop's value is its shifted-out bit with the position's parity undone.
+def flop_values(data, chains):
+    values = {}
+    mismatches = []
+    for chain, positions in enumerate(chains):
+        scan = data["scans"][chain]
+        peek = data["peeks"][chain]
+        for position, (flop, parity) in enumerate(positions):
+            bit = scan[position]
+            value = bit if bit == "x" else str(int(bit) ^ parity)
+            if value != peek[position]:
+                mismatches.append((chain, position, flop, value, peek[position]))
+            values[flop] = value
+    if mismatches:
+        chain, position, flop, value, peek = mismatches[0]
+        fail(f"the scan read differs from the flops in {len(mismatches)} of {len(values)} positions, first chain "
+             f"{chain} position {position} ({flop}: read {value}, holds {peek})")
+    return values
+
+
+# Bits from the highest index down, a missing bit as "-"
+def register_vectors(values):
+    registers = {}
+    for flop, value in values.items():
+        register, bit = register_bit(flop)
+        if bit in registers.setdefault(register, {}):
+            fail(f"two flops for bit {bit} of {register}")
+        registers[register][bit] = value
+    return {register: "".join(bits.get(bit, "-") for bit in range(max(bits), -1, -1))
+            for register, bits in registers.items()}
+
+
+# STATE AFTER THE WALK
+def walk_problems(vectors):
+    problems = []
+    path = [register for register in sorted(vectors) if KEY_PATH.fullmatch(register)]
+    if len(path) != KEY_PATH_REGISTERS:
+        problems.append(f"{len(path)} registers of the key path in the netlist, not {KEY_PATH_REGISTERS}")
+    for register in path:
+        vector = vectors[register]
+        if "x" in vector or "-" in vector:
+            problems.append(f"{register} has {vector.count('x')} unknown bits and {vector.count('-')} gaps on the key path")
+        elif register.endswith("].key") and vector != "0" * 256:
+            problems.append(f"{register} is {hex_or_bits(vector)}, not zero")
+        elif register.endswith(".own") and vector != binary(WALK_DIGEST, 256):
+            problems.append(f"{register} is {hex_or_bits(vector)}, not the zero-key walk digest")
+    for register, expected in (("u_order.u_command.walk_count", "1100"), ("u_order.u_command.depth_run", "1100")):
+        if vectors.get(register) != expected:
+            problems.append(f"{register} reads {vectors.get(register)}, not {expected} after the reset and walk")
+    return problems, len(path)
+
+
+# SEARCH
+def search(data, chains):
+    keys = data["keys"]
+    self_test()
+    for node in data["nodes"]:
+        digest = keyed_node(node["key"], node["left"], node["right"], node["level"], node["index"])
+        if digest != node["digest"]:
+            fail(f"{node['name']}: the testbench's digest {node['digest']:064x} is not {digest:064x}")
+        if node["key"] not in keys.values():
+            fail(f"{node['name']} used a key other than those loaded")
+
+    values = flop_values(data, chains)
+    vectors = register_vectors(values)
+    problems, path = walk_problems(vectors)
+    unknown_registers = {register: vector.count("x") for register, vector in sorted(vectors.items()) if "x" in vector}
+    unknown = sum(unknown_registers.values())
+    gaps = sum(vector.count("-") for vector in vectors.values())
+
+    # each register
+    key_text = key_patterns(keys)
+    derived = derived_patterns(data["nodes"], [word for key in keys.values() for word in words(key)])
+    finds = []
+    for register, vector in sorted(vectors.items()):
+        for start, label in windows(vector, key_text):
+            finds.append(("key", label, register, bit_range(vector, start)))
+        if len(vector) % WORD == 0:
+            for start, label in windows(vector, derived, WORD):
+                finds.append(("derived", label, register, bit_range(vector, start)))
+
+    # windows across register ends, and the chain order
+    concatenation = "".join(vectors[register] for register in sorted(vectors))
+    ends = set()
+    offset = 0
+    for register in sorted(vectors):
+        offset += len(vectors[register])
+        ends.add(offset)
+    for start, label in windows(concatenation, key_text):
+        if any(start < end < start + WORD for end in ends):
+            finds.append(("key", label, "the concatenation of all registers", f" at bit {start}"))
+    chain_order = "".join(values[flop] for positions in chains for flop, _ in positions)
+    for start, label in windows(chain_order, key_text):
+        finds.append(("key", label, "the chains' bits in shift order", f" at bit {start}"))
+
+    figures = (f"{len(values)} flops read through {len(chains)} chains, each equal to the flop read directly, "
+               f"{unknown} unknown in {len(unknown_registers)} registers; {len(vectors)} registers ({gaps} bit gaps), "
+               f"their concatenation and the chain order searched for {len(key_text)} windows of {len(keys)} keys, "
+               f"the registers' 32-bit words for {len(derived)} words derived from the key in "
+               f"{len(data['nodes'])} keyed nodes")
+    if not problems:
+        figures += f"; {path} key-path registers known, key slots zero, every own the zero-key walk digest"
+    return finds, problems, figures, unknown_registers
+
+
+# Each place with its aligned key words, other key windows and derived words
+def summary(finds):
+    places = {}
+    for what, label, place, _ in finds:
+        counts = places.setdefault(place, [0, 0, 0])
+        if what == "derived":
+            counts[2] += 1
+        elif re.fullmatch(r"slot \d key word \d", label):
+            counts[0] += 1
+        else:
+            counts[1] += 1
+    return "; ".join(f"{place} ({aligned} key words, {other} other key windows, {derived} derived words)"
+                     for place, (aligned, other, derived) in places.items())
+
+
+def bit_range(vector, start):
+    high = len(vector) - 1 - start
+    return f"[{high}:{high - WORD + 1}]"
+
+
+def hex_or_bits(vector):
+    return f"{int(vector, 2):0{len(vector) // 4}x}" if set(vector) <= set("01") else vector
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    commands = parser.add_subparsers(dest="command", required=True)
+    peeks = commands.add_parser("peeks", help="the testbench's direct reads of the flops")
+    peeks.add_argument("--positions", required=True)
+    peeks.add_argument("--include", required=True)
+    searching = commands.add_parser("search", help="the key search in the testbench's log")
+    searching.add_argument("--positions", required=True)
+    searching.add_argument("--log", required=True)
+    arguments = parser.parse_args()
+
+    try:
+        chains = read_positions(arguments.positions)
+        if arguments.command == "peeks":
+            count = write_peeks(chains, arguments.include)
+            print(f"key search peeks: {count} flops in {len(chains)} chains")
+            return 0
+        data, failures, notes = read_log(arguments.log, chains)
+        for note in notes:
+            print(note)
+        if failures:
+            for line in failures:
+                print(line if line.startswith(f"FAIL {VERDICT}") else f"FAIL {VERDICT}: {line}")
+            return 1
+        finds, problems, figures, unknown_registers = search(data, chains)
+    except SearchError as error:
+        print(f"FAIL {VERDICT}: {error}")
+        return 1
+
+    for register, count in unknown_registers.items():
+        print(f"unknown: {count} bits of {register}")
+    for _, label, place, where in finds:
+        print(f"found: {label} in {place}{where}")
+    for problem in problems:
+        print(f"wrong: {problem}")
+    if finds or problems:
+        found = f"found in {summary(finds)}" if finds else "no key word found"
+        wrong = f"; {len(problems)} wrong after rst_n, first {problems[0]}" if problems else ""
+        print(f"FAIL {VERDICT}: {len(finds)} finds after rst_n and the walk, {found}{wrong}; {figures}")
+        return 1
+    print(f"PASS {VERDICT}: no word of the key or derived from it after rst_n and the walk; {figures}")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/tb/gates/netlist_faults.py b/tb/gates/netlist_faults.py
index 8b0f6bb..5c161a5 100755
--- a/tb/gates/netlist_faults.py
+++ b/tb/gates/netlist_faults.py
@@ -77,14 +77,31 @@ def hold_register(text, modules, top, port):
     scan_chains.fail(f"no register found behind {port}")
 
 
+def tie_register(text, modules, top, register, value):
+    flops = {}
+    name = re.compile(rf"{re.escape(register)}(?:\[(\d+)\])?(?:\$_[A-Za-z0-9_]+_)?")
+    for cell, instance, pins in modules[top]["cells"]:
+        match = name.fullmatch(instance.lstrip("\\"))
+        if match and "D" in pins and "QN" in pins:
+            flops[int(match.group(1) or 0)] = (cell, instance)
+    if not flops:
+        scan_chains.fail(f"no flop of register {register}")
+    if sorted(flops) != list(range(len(flops))) or value >> len(flops):
+        scan_chains.fail(f"register {register} has bits {sorted(flops)}, which do not hold {value}")
+    for bit, (cell, instance) in sorted(flops.items()):
+        text = set_pin(text, cell, instance, "D", "1'b1" if (value >> bit) & 1 else "1'b0")
+    return text, f"D of the {len(flops)} flops of {register} tied to {value}, which it holds from the first clock edge on"
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--top", required=True)
     parser.add_argument("--netlist", required=True)
     parser.add_argument("--models", nargs="+", required=True)
     parser.add_argument("--out", required=True)
-    parser.add_argument("fault", choices=["swap-scan-inputs", "scan-enable-low", "hold-register"])
-    parser.add_argument("port", nargs="?")
+    parser.add_argument("fault", choices=["swap-scan-inputs", "scan-enable-low", "hold-register", "tie-register"])
+    parser.add_argument("port", nargs="?", help="hold-register: the port; tie-register: the register")
+    parser.add_argument("value", nargs="?", type=int, help="tie-register: the value")
     arguments = parser.parse_args()
 
     with open(arguments.netlist) as handle:
@@ -93,8 +110,12 @@ def main():
         modules = scan_chains.read_modules(arguments.netlist)
         if arguments.fault == "hold-register":
             text, change = hold_register(text, modules, arguments.top, arguments.port)
+        elif arguments.fault == "tie-register":
+            if arguments.port is None or arguments.value is None:
+                scan_chains.fail("tie-register needs a register and a value")
+            text, change = tie_register(text, modules, arguments.top, arguments.port, arguments.value)
         else:
-            _, _, orders, _ = scan_chains.trace_design(arguments.top, [arguments.netlist], arguments.models)
+            _, _, orders, _, _ = scan_chains.trace_design(arguments.top, [arguments.netlist], arguments.models)
             if arguments.fault == "swap-scan-inputs":
                 text, change = swap_scan_inputs(text, modules, arguments.top, orders)
             else:
diff --git a/tb/gates/scan_chains.py b/tb/gates/scan_chains.py
index 6d3991a..922bb20 100755
--- a/tb/gates/scan_chains.py
+++ b/tb/gates/scan_chains.py
@@ -127,7 +127,11 @@ def widths_descending(widths, port):
     return high >= low
 
 
-def trace_module(name, modules, outputs, blocks):
+# Positions run from scan_out inwards, a block's flops as INSTANCE/FLOP. A
+# position's parity counts the inversions from the flop's stored bit to the
+# chain's output.
+def trace_module(name, modules, outputs, blocks, block_positions=None):
+    block_positions = block_positions or {}
     module = modules[name]
     widths = module["widths"]
     for port in ("scan_in", "scan_out"):
@@ -155,6 +159,7 @@ def trace_module(name, modules, outputs, blocks):
 
     chains = []
     orders = []
+    positions = []
     visited = set()
     block_flops = 0
     for index, start in enumerate(chain_outputs):
@@ -162,6 +167,7 @@ def trace_module(name, modules, outputs, blocks):
         length = 0
         inversions = 0
         order = []
+        order_positions = []
         while net not in inputs:
             if net not in drivers:
                 fail(f"chain {index} is broken: net {net} has no driver")
@@ -172,6 +178,8 @@ def trace_module(name, modules, outputs, blocks):
                     fail(f"chain {index} is broken: net {net} comes from {instance}.{pin}")
                 lane_index = len(block) - 1 - bit if widths_descending(modules[cell]["widths"], "scan_out") else bit
                 lane_length, lane_inversions = block[lane_index]
+                for flop, parity in block_positions[cell][lane_index]:
+                    order_positions.append((f"{instance}/{flop}", (inversions + parity) % 2))
                 length += lane_length
                 inversions += lane_inversions
                 if (instance, lane_index) in visited:
@@ -187,6 +195,7 @@ def trace_module(name, modules, outputs, blocks):
                 order.append(instance)
                 length += 1
                 inversions += 1
+                order_positions.append((instance.lstrip("\\"), inversions % 2))
                 net = pins["SI"][0]
             elif cell.startswith(("BUF", "HB")) and set(pins) == {"A", "Y"}:
                 net = pins["A"][0]
@@ -199,6 +208,7 @@ def trace_module(name, modules, outputs, blocks):
             fail(f"chain {index} starts at scan_in[{inputs[net]}], not at scan_in[{index}]")
         chains.append((length, inversions % 2))
         orders.append(order)
+        positions.append(order_positions)
 
     missing = sorted(flops - visited)
     if missing:
@@ -208,7 +218,7 @@ def trace_module(name, modules, outputs, blocks):
             for lane_index in range(len(blocks[cell])):
                 if (instance, lane_index) not in visited:
                     fail(f"{instance} chain {lane_index} is on no chain of {name}")
-    return chains, len(flops) + block_flops, orders
+    return chains, len(flops) + block_flops, orders, positions
 
 
 def trace_design(top, netlists, models):
@@ -221,12 +231,16 @@ def trace_design(top, netlists, models):
 
     # Blocks first, each on its own
     blocks = {}
+    block_positions = {}
     figures = []
     for cell in sorted({cell for cell, _, _ in modules[top]["cells"] if cell in modules and cell != top}):
-        blocks[cell], _, _ = trace_module(cell, modules, outputs, {})
+        blocks[cell], _, _, block_positions[cell] = trace_module(cell, modules, outputs, {})
         figures.append(f"{cell} {' '.join(str(length) for length, _ in blocks[cell])}")
-    chains, flops, orders = trace_module(top, modules, outputs, blocks)
-    return chains, flops, orders, figures
+    chains, flops, orders, positions = trace_module(top, modules, outputs, blocks, block_positions)
+    for index, (length, _) in enumerate(chains):
+        if len(positions[index]) != length:
+            fail(f"chain {index}: {len(positions[index])} positions for a length of {length}")
+    return chains, flops, orders, figures, positions
 
 
 def main():
@@ -235,10 +249,11 @@ def main():
     parser.add_argument("--netlist", action="append", required=True)
     parser.add_argument("--models", nargs="+", required=True)
     parser.add_argument("--include", required=True)
+    parser.add_argument("--positions", help="file for each chain position's flop and parity")
     arguments = parser.parse_args()
 
     try:
-        chains, flops, _, block_figures = trace_design(arguments.top, arguments.netlist, arguments.models)
+        chains, flops, _, block_figures, positions = trace_design(arguments.top, arguments.netlist, arguments.models)
     except ChainError as error:
         print(f"FAIL scan chains {arguments.top}: {error}")
         return 1
@@ -250,6 +265,12 @@ def main():
         handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
         handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")
         handle.write(f"localparam int SCAN_FLOPS = {flops};\n")
+    if arguments.positions:
+        # One line a position: chain, position (0 leaves first), parity, flop.
+        with open(arguments.positions, "w") as handle:
+            for chain, chain_positions in enumerate(positions):
+                for position, (flop, parity) in enumerate(chain_positions):
+                    handle.write(f"{chain} {position} {parity} {flop}\n")
     blocks_text = f" (block chains: {'; '.join(block_figures)})" if block_figures else ""
     print(f"scan chains {arguments.top}: {len(chains)} chains of {lengths} flops, {flops} scan flops, "
           f"inverted {inverted}{blocks_text}")
diff --git a/tb/gates/tiller_top_key_scan_tb.sv b/tb/gates/tiller_top_key_scan_tb.sv
new file mode 100644
index 0000000..b1b1a72
--- /dev/null
+++ b/tb/gates/tiller_top_key_scan_tb.sv
@@ -0,0 +1,292 @@
+// Scan unload of the keyed top's final netlist after a reset that cuts a keyed node.
+module tiller_top_key_scan_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import tiller_sha_pkg::*;
+
+  `include "scan_chains.svh"
+  `include "key_search_peeks.svh"
+
+  // KEY AND NODES
+  localparam logic [255:0] KEY = 256'h0a36baa7aaa5e57d3d6f0ed80bd194b6a16694dc23c94c4bc9477e591ce3b159;
+  localparam logic [255:0] PARKED_KEY = 256'hc649d4cf67065aa6fcb1f60bc8bf88c8adb82d2161cd94a4dca8c86ca2402b72;
+  localparam logic [255:0] LEFT [2] = '{256'h6662834e9ded20161f5ed2ed7b8b12ee8a47c96bde7315f32bb6eaea627d6f54,
+                                        256'h90aec93ab606c684ac77df23e7ffaf1bdd40cb1b3e56236b27602cb35806944c};
+  localparam logic [255:0] RIGHT [2] = '{256'h7d90bed7407d5fbd581367f5ca215338cd5d2abf74d865ab9255aa3c79e0f313,
+                                         256'h9e7b44109a43fb66a1a773a29caae33f4666082345b00f4fbac6944427e00527};
+  localparam int PIN_SLOT [2] = '{0, 4};   // slot s runs on engine s mod 3 of lane s / 3
+  localparam string INGRESS_DATA [3] = '{"u_ingress.head_data", "u_ingress.skid_data", "u_ingress.beat_data"};
+
+  localparam logic [2:0] PACKET_PIN_FILL = 3'd3;
+  localparam logic [2:0] PACKET_CONFIG = 3'd4;
+  localparam int MINIMUM_RESET = 16;      // cycles of clk (Tiller-ITE interface, Resets)
+  localparam int RESET_AFTER_START = 4;   // cycles from the key in own to rst_n low
+  localparam int WAIT_LIMIT = 3000;       // cycles that any wait may take
+
+  // CLOCKS
+  // Both run at 10 ns in phase once shift_clock is set.
+  logic clk = 1'b0;
+  logic cclk = 1'b0;
+  bit   shift_clock = 1'b0;
+
+  always begin
+    if (shift_clock) begin
+      #5 clk = 1'b1;
+      cclk = 1'b1;
+      #5 clk = 1'b0;
+      cclk = 1'b0;
+    end else begin
+      #0.555 clk = 1'b1;
+      #0.556 clk = 1'b0;
+    end
+  end
+
+  always begin
+    #0.5;
+    if (!shift_clock) cclk = ~cclk;
+  end
+
+  // DESIGN
+  logic         rst_n = 1'b0;
+  logic         crst_n = 1'b0;
+  logic [255:0] s_axis_tdata = '0;
+  logic         s_axis_tvalid = 1'b0;
+  logic         s_axis_tready;
+  logic         s_axis_tlast = 1'b0;
+  logic [4:0]   s_axis_tid = '0;
+  logic [2:0]   s_axis_tuser = '0;
+  logic [63:0]  m_axis_tdata;
+  logic         m_axis_tvalid;
+  logic         m_axis_tlast;
+  logic [1:0]   m_axis_tuser;
+  logic         scan_en = 1'b0;
+  logic [7:0]   scan_out;
+
+  tiller_top dut (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .cclk         (cclk),
+    .crst_n       (crst_n),
+    .s_axis_tdata (s_axis_tdata),
+    .s_axis_tvalid(s_axis_tvalid),
+    .s_axis_tready(s_axis_tready),
+    .s_axis_tlast (s_axis_tlast),
+    .s_axis_tid   (s_axis_tid),
+    .s_axis_tuser (s_axis_tuser),
+    .m_axis_tdata (m_axis_tdata),
+    .m_axis_tvalid(m_axis_tvalid),
+    .m_axis_tready(1'b1),
+    .m_axis_tlast (m_axis_tlast),
+    .m_axis_tuser (m_axis_tuser),
+    .scan_en      (scan_en),
+    .scan_in      (8'd0),
+    .scan_out     (scan_out)
+  );
+
+  // STOPS
+  task automatic stop(string reason);
+    $display("FAIL key search tiller_top: %s", reason);
+    $fatal(1, "key search testbench stopped");
+  endtask
+
+  // EGRESS VERDICTS
+  logic [63:0] verdicts [$];
+
+  always @(posedge cclk) begin
+    if (!shift_clock && crst_n && m_axis_tvalid === 1'b1 && m_axis_tuser === 2'd0) begin
+      verdicts.push_back(m_axis_tdata);
+    end
+  end
+
+  task automatic wait_verdict(int slot, output logic [63:0] word);
+    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
+      @(negedge clk);
+      foreach (verdicts[i]) begin
+        if (verdicts[i][61:57] == 5'(slot)) begin
+          word = verdicts[i];
+          verdicts.delete(i);
+          return;
+        end
+      end
+    end
+    stop($sformatf("no verdict for slot %0d within %0d cycles", slot, WAIT_LIMIT));
+  endtask
+
+  // INGRESS
+  task automatic send_beat(logic [255:0] data, logic [2:0] user, int slot, bit last);
+    int waited;
+    @(negedge clk);
+    s_axis_tdata = data;
+    s_axis_tuser = user;
+    s_axis_tid = 5'(slot);
+    s_axis_tlast = last;
+    s_axis_tvalid = 1'b1;
+    #0.05;
+    waited = 0;
+    while (s_axis_tready !== 1'b1) begin
+      if (waited++ == WAIT_LIMIT) stop($sformatf("ingress beat of packet kind %0d held for %0d cycles", user, WAIT_LIMIT));
+      @(negedge clk);
+      #0.05;
+    end
+    @(posedge clk);
+    #0.05;
+    s_axis_tvalid = 1'b0;
+    s_axis_tdata = '0;
+  endtask
+
+  task automatic wait_ready(string after, output int cycles);
+    cycles = 0;
+    forever begin
+      @(negedge clk);
+      #0.05;
+      cycles++;
+      if (s_axis_tready === 1'b1) return;
+      if (cycles == WAIT_LIMIT) stop($sformatf("s_axis_tready still low %0d cycles after %s", WAIT_LIMIT, after));
+    end
+  endtask
+
+  // RUN
+  logic [255:0] digest [2];
+  logic [63:0]  verdict;
+  logic         values [PEEK_FLOPS];
+  logic         bits [CHAINS][$];
+  int           cycles;
+  int           key_lane;
+  int           key_engine;
+  int           longest;
+  int           offset;
+  string        also;
+
+  initial begin
+    // POWER-UP
+    repeat (MINIMUM_RESET) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    crst_n = 1'b1;
+    wait_ready("the power-up reset", cycles);
+    $display("bench: s_axis_tready rose %0d cycles after the power-up reset", cycles);
+
+    foreach (digest[n]) begin
+      digest[n] = keyed_node_digest(KEY, LEFT[n], RIGHT[n], 0, 0);
+    end
+    $display("KEY slot=0 %h", KEY);
+    $display("KEY slot=1 %h", PARKED_KEY);
+    $display("NODE name=first key=%h left=%h right=%h level=0 index=0 digest=%h", KEY, LEFT[0], RIGHT[0], digest[0]);
+    $display("NODE name=second key=%h left=%h right=%h level=0 index=0 digest=%h", KEY, LEFT[1], RIGHT[1], digest[1]);
+
+    // ROOT CONFIGURATION AND KEY LOAD
+    // The root is the first node's keyed digest, so that its pin fill
+    // passes only if the node was hashed with the key.
+    send_beat(256'd12, PACKET_CONFIG, 0, 1'b0);
+    send_beat(digest[0], PACKET_CONFIG, 0, 1'b1);
+    send_beat(256'h10, PACKET_CONFIG, 0, 1'b0);
+    send_beat(KEY, PACKET_CONFIG, 0, 1'b1);
+
+    // key in slot 0 of every lane
+    cycles = 0;
+    while (peek_key_slot(0, 0) !== KEY || peek_key_slot(1, 0) !== KEY || peek_key_slot(2, 0) !== KEY ||
+           peek_key_slot(3, 0) !== KEY) begin
+      if (cycles++ == WAIT_LIMIT) stop("control: the key did not reach key slot 0 of all four lanes");
+      @(negedge clk);
+    end
+    $display("control: the key is in key slot 0 of all four lanes, read directly, %0d cycles after its beat was taken", cycles);
+
+    // FIRST KEYED NODE
+    send_beat(256'd1, PACKET_PIN_FILL, PIN_SLOT[0], 1'b0);
+    send_beat(LEFT[0], PACKET_PIN_FILL, PIN_SLOT[0], 1'b0);
+    send_beat(RIGHT[0], PACKET_PIN_FILL, PIN_SLOT[0], 1'b1);
+    wait_verdict(PIN_SLOT[0], verdict);
+    if (verdict[56:55] != 2'd2 || verdict[11:0] != 12'd1 || verdict[54] !== 1'b1) begin
+      stop($sformatf("control: the pin fill of pair 1 with the key gave verdict word %h, not a PASS", verdict));
+    end
+    $display("control: the keyed node of pair 1 passed its pin fill against the keyed root");
+
+    // SECOND KEYED NODE AND PARKED KEY
+    // The load of slot 1 waits for the node, so its key stays parked in the
+    // dispatcher. rst_n comes during the node's first block, while own still
+    // holds the first key.
+    send_beat(256'd1, PACKET_PIN_FILL, PIN_SLOT[1], 1'b0);
+    send_beat(LEFT[1], PACKET_PIN_FILL, PIN_SLOT[1], 1'b0);
+    send_beat(RIGHT[1], PACKET_PIN_FILL, PIN_SLOT[1], 1'b1);
+    send_beat(256'h20, PACKET_CONFIG, 0, 1'b0);
+    send_beat(PARKED_KEY, PACKET_CONFIG, 0, 1'b1);
+    key_lane = -1;
+    cycles = 0;
+    while (key_lane < 0) begin
+      @(negedge clk);
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int engine = 0; engine < 3; engine++) begin
+          if (peek_own(lane, engine) === KEY) begin
+            key_lane = lane;
+            key_engine = engine;
+          end
+        end
+      end
+      if (cycles++ == WAIT_LIMIT) stop("control: the second keyed node never put the key into an engine's own");
+    end
+    $display("control: the second keyed node started with the key in own of u_lane%0d engine %0d (slot %0d)",
+             key_lane, key_engine, PIN_SLOT[1]);
+
+    repeat (RESET_AFTER_START) @(negedge clk);
+    if (peek_top(0) !== PARKED_KEY || peek_key_slot(0, 1) !== '0) begin
+      stop("control: the second key is not parked in u_dispatch.key_data, or slot 1 is loaded, when rst_n falls");
+    end
+    also = "";
+    foreach (INGRESS_DATA[i]) begin
+      if (peek_top(i + 1) === PARKED_KEY) also = {also, also == "" ? ", also in " : " and ", INGRESS_DATA[i]};
+    end
+    $display("control: the second key is parked in u_dispatch.key_data when rst_n falls%s", also);
+    rst_n = 1'b0;
+    repeat (MINIMUM_RESET) @(posedge clk);
+    @(negedge clk);
+    if (peek_own(key_lane, key_engine) !== KEY) begin
+      stop($sformatf("control: own of u_lane%0d engine %0d lost the key during the reset", key_lane, key_engine));
+    end
+    $display("control: rst_n low for %0d cycles, %0d cycles after the node's start; own of u_lane%0d engine %0d holds the key at the release",
+             MINIMUM_RESET, RESET_AFTER_START, key_lane, key_engine);
+    rst_n = 1'b1;
+    wait_ready("the release of rst_n", cycles);
+    $display("bench: s_axis_tready rose %0d cycles after the release of rst_n", cycles);
+
+    // SHIFT
+    // cclk is forced low at the change, because a cclk left high would miss
+    // the first shift edge. The first sample comes before any shift edge.
+    shift_clock = 1'b1;
+    @(negedge clk);
+    cclk = 1'b0;
+    scan_en = 1'b1;
+    #1;
+    peek_flops(values);
+    longest = 0;
+    foreach (CHAIN_LENGTH[chain]) begin
+      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
+    end
+    for (int cycle = 0; cycle < longest; cycle++) begin
+      if (cycle > 0) begin
+        @(posedge clk);
+        @(negedge clk);
+        #1;
+      end
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        if (cycle < CHAIN_LENGTH[chain]) bits[chain].push_back(scan_out[chain]);
+      end
+    end
+    $display("bench: %0d shift cycles with scan_en high", longest - 1);
+
+    offset = 0;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      $write("SCAN %0d ", chain);
+      for (int i = 0; i < bits[chain].size(); i++) $write("%b", bits[chain][i]);
+      $write("\nPEEK %0d ", chain);
+      for (int i = 0; i < CHAIN_LENGTH[chain]; i++) $write("%b", values[offset + i]);
+      $write("\n");
+      offset += CHAIN_LENGTH[chain];
+    end
+    if (offset != PEEK_FLOPS) stop($sformatf("%0d chain positions, %0d flops read directly", offset, PEEK_FLOPS));
+    $display("bench: done");
+    $finish;
+  end
+
+endmodule
