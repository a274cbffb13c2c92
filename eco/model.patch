Release 1.1: right turns read the next plane, the router for the joined planes, cases for every dead crossbar choice and for two unread choices

--- a/model/fabric_model.py
+++ b/model/fabric_model.py
@@ -121,7 +121,9 @@
     if select == 1:
         return end_source(x, y, right_in, (k + 8) % 16)
     if select == 2:
-        return end_source(x, y, left_in, (k + 4) % 16)
+        # Release 1.1: the right turn reads the next plane of the same group
+        # of four ends, so turns alone join the four planes.
+        return end_source(x, y, left_in, 4 * ((k // 4 + 1) % 4) + (k + 1) % 4)
     if select == 3:
         return pass_source(x, y, right_in, k)
     if select == 4:
--- a/model/operators.py
+++ b/model/operators.py
@@ -4,7 +4,7 @@
 
 import random
 import sys
-from collections import deque
+from collections import Counter, deque
 from dataclasses import dataclass, field
 
 from bitmap import (CB_CHOICES, CB_SELECT_WIDTH, CLUSTER_INPUTS, CLUSTER_OUTPUTS, FRAMES,
@@ -79,11 +79,6 @@
     return frames
 
 
-def plane(node):
-    """Every turn and tap keeps the track index modulo 4."""
-    return node_fields(node)[3] % 4
-
-
 class RouteError(Exception):
     pass
 
@@ -338,8 +333,58 @@
     return list(groups.values())
 
 
+# Rounds of negotiated routing, tried when the exact search has failed
+NEGOTIATION_ROUNDS = 600
+
+
+def negotiate(nets, rng, required=(), rounds=NEGOTIATION_ROUNDS):
+    """Pick one option a net by negotiated congestion.
+
+    Every net starts on a random option. Each round takes every net up in
+    random order and puts it on its cheapest option, where a resource costs
+    more for each other net that holds it and for each earlier round in
+    which it was shared. Costs are integers, so the choice does not depend
+    on the order of a set. Returns False when a resource is still shared
+    after the last round or a required resource is left out.
+    """
+    history = Counter()
+    usage = Counter()
+    chosen = [rng.choice(net.options) for net in nets]
+    for option in chosen:
+        usage.update(option.resources)
+    for present in range(1, rounds + 1):
+        order = list(range(len(nets)))
+        rng.shuffle(order)
+        for n in order:
+            usage.subtract(chosen[n].resources)
+            costs = [sum((1 + history[resource]) * (1 + present * usage[resource])
+                         for resource in option.resources)
+                     for option in nets[n].options]
+            cheapest = min(costs)
+            chosen[n] = rng.choice([option for option, cost in zip(nets[n].options, costs)
+                                    if cost == cheapest])
+            usage.update(chosen[n].resources)
+        shared = [resource for resource, count in usage.items() if count > 1]
+        if not shared:
+            break
+        history.update(shared)
+    else:
+        return False
+    if any(usage[resource] == 0 for resource in required):
+        return False
+    for net, option in zip(nets, chosen):
+        net.chosen = option
+    return True
+
+
 def route(layout, nets, required=(), attempts=12):
-    """Choose and claim a route for every net, or raise RouteError."""
+    """Choose and claim a route for every net, or raise RouteError.
+
+    Under the release 1.1 pattern turns move signals between the four
+    planes, so the nets no longer fall into four independent groups and
+    the exact search runs out of steps on the operators with LUTs. When its
+    first attempt fails, negotiated congestion is tried before the others.
+    """
     empty = [net.name for net in nets if not net.options]
     if empty:
         raise RouteError(f"no path for {', '.join(empty[:6])}")
@@ -347,7 +392,9 @@
         resources = {resource for net in group for option in net.options
                      for resource in option.resources}
         group_required = [resource for resource in required if resource in resources]
-        if not any(choose_options(group, layout.rng, group_required) for _ in range(attempts)):
+        if not (choose_options(group, layout.rng, group_required)
+                or negotiate(group, layout.rng, group_required)
+                or any(choose_options(group, layout.rng, group_required) for _ in range(attempts - 1))):
             names = ", ".join(net.name for net in group[:4])
             raise RouteError(f"no disjoint choice for {len(group)} nets ({names}, ...)")
     for net in nets:
@@ -554,10 +601,6 @@
 DATA_SINKS = OUTPUT_EDGE[:STREAM_BITS]
 
 
-def _plane_sinks(bit):
-    return [sink for sink in DATA_SINKS if plane(sink) == bit % 4]
-
-
 def _input_site(bit):
     """Row-0 site where stream bit `bit` enters, then every other site."""
     first = site_number(bit // 16, 0)
@@ -568,9 +611,9 @@
     """Route stream bits, LUT jobs and flags; returns the result terms.
 
     A stream bit in `wire_bits` goes through switch boxes only, to any result
-    bit of its plane, and a job's output to any result bit that it lists. The
-    router picks the positions because every bit enters and leaves at row 0,
-    and the fixed placements tried there found no disjoint routes of one depth.
+    bit, and a job's output to any result bit that it lists. The router
+    picks the positions because every bit enters and leaves at row 0, and
+    the fixed placements tried there found no disjoint routes of one depth.
     """
     finder = PathFinder(layout)
     nets = []
@@ -578,7 +621,7 @@
         nets += place_lut(layout, finder, job, depth)
     wire_nets = []
     for bit in wire_bits:
-        net = Net(f"bit {bit}", finder.sink_options([("in", bit)], _plane_sinks(bit), depth - 1))
+        net = Net(f"bit {bit}", finder.sink_options([("in", bit)], DATA_SINKS, depth - 1))
         wire_nets.append((bit, net))
     for bit in flag_wires:
         options = finder.sink_options([("in", bit)], [OUTPUT_EDGE[bit]], depth - 1)
@@ -631,14 +674,14 @@
     for bit in range(STREAM_BITS):
         if bit % 16 in IDENTITY_INVERTED:
             jobs.append(LutJob(f"bit {bit}", [("in", bit)], (_invert, _invert),
-                               (_plane_sinks(bit), None), interchangeable=True,
+                               (DATA_SINKS, None), interchangeable=True,
                                sites=_input_site(bit)))
     wires = [bit for bit in range(STREAM_BITS) if bit % 16 not in IDENTITY_INVERTED]
     return wires, jobs
 
 
 def build_identity(seed=1):
-    """Every bit to a result bit of its plane, 16 of them inverted."""
+    """Every bit to a result bit, 16 of them inverted."""
 
     def plan(layout):
         wires, jobs = _identity_data()
@@ -662,7 +705,7 @@
         for bit in range(STREAM_BITS):
             if bit % 16 in SECOND_XOR:
                 jobs.append(LutJob(f"bit {bit}", [("in", bit), ("in", bit ^ 1)], (_xor2, _xor2),
-                                   (_plane_sinks(bit), None), interchangeable=True,
+                                   (DATA_SINKS, None), interchangeable=True,
                                    sites=_input_site(bit)))
         wires = [bit for bit in range(STREAM_BITS) if bit % 16 not in SECOND_XOR]
         terms = _design(layout, OPERATOR_DEPTH, wires, jobs, [VALID_BIT, LAST_BIT])
@@ -726,7 +769,7 @@
 
 
 def build_entry(name, bypassed, seed, depth):
-    """Every bit to a result bit of its plane, through its entry output."""
+    """Every bit to a result bit, through its entry output."""
 
     def plan(layout):
         for bit in range(STREAM_BITS + 2):
@@ -738,7 +781,7 @@
         finder = PathFinder(layout)
         nets = []
         for bit in range(STREAM_BITS + 2):
-            sinks = _plane_sinks(bit) if bit < STREAM_BITS else [OUTPUT_EDGE[bit]]
+            sinks = DATA_SINKS if bit < STREAM_BITS else [OUTPUT_EDGE[bit]]
             options = finder.sink_options([("sb", entry_node(bit))], sinks, hops)
             nets.append((bit, Net(f"bit {bit}", options)))
         route(layout, [net for _, net in nets], DATA_SINKS)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,6 +11,8 @@
 from bitmap import (CB_CHOICES, CLUSTER_INPUTS, CLUSTER_OUTPUTS, FRAME_WORDS, LUT_INPUTS, LUTS,
                     ROWS, SB_OUTPUTS, TRACKS, XBAR_WIDTH, site_to_bits, tile_from_rows,
                     tile_to_rows)
+from crossbar import CONFIGS as CROSSBAR_CONFIGS, DEAD, build_crossbar
+import targets
 from fabric_model import (CLUSTER_BASE, OUT_BASE, OUTPUT_EDGE, SB_BASE, SITE_COLUMNS, SITES,
                           STEP_X, STEP_Y, STREAM_BITS, FabricModel, array_sites, cb_source,
                           node_fields, run_stream, sb_source)
@@ -694,6 +696,41 @@
     print(f"sweep: all {len(required)} bypass-cell faults that a run without input can show "
           f"are shown within {SWEEP_MINIMUM} results of each configuration")
 
+    # The crossbar's dead choices run in the same test, so their
+    # configurations follow the sweep's in its folder
+    for index, frames in enumerate(build_crossbar()):
+        rows = frames_from_rows(frames)
+        results = free_results([tile_from_rows(frame_rows) for frame_rows in rows], SWEEP_RESULTS,
+                               4 * SWEEP_RESULTS)
+        if results is None or set(results) != {(1, 0)}:
+            raise CaseError(f"crossbar {index}: results other than {SWEEP_RESULTS} empty ones with last")
+        chosen.append((rows, results))
+    print(f"crossbar: {CROSSBAR_CONFIGS} configurations read each of the {DEAD} dead choices "
+          f"at every LUT input")
+
+    # Then the configurations aimed at single choices, each the first seed
+    # whose grader run shows all of its faults
+    aimed = []
+    for lut_input, cb_choice in targets.plans():
+        faults = targets.targets(lut_input, cb_choice)
+        for seed in range(targets.TARGET_SEED, targets.TARGET_SEED + targets.TARGET_TRIES):
+            rows = frames_from_rows(targets.build_target(seed, lut_input, cb_choice))
+            frames = [tile_from_rows(frame_rows) for frame_rows in rows]
+            results = free_results(frames, SWEEP_RESULTS, 4 * SWEEP_RESULTS)
+            if results is None:
+                continue
+            detected, lane_results = FaultGrader(frames, faults).run(SWEEP_MINIMUM, 4 * SWEEP_RESULTS)
+            if lane_results != results[:SWEEP_MINIMUM]:
+                raise CaseError(f"target seed {seed}: the fault grader differs from the model")
+            if detected == (1 << len(faults) + 1) - 2:
+                break
+        else:
+            raise CaseError(f"targets {faults}: no seed shows them all")
+        chosen.append((rows, results))
+        aimed += faults
+    print(f"targets: {len(targets.plans())} configurations show all {len(set(aimed))} aimed "
+          f"choice faults within {SWEEP_MINIMUM} results, for example {aimed[0]}")
+
     write_free_case(root / "sweep", chosen, SWEEP_RESULTS, SWEEP_MINIMUM)
 
 # --------------------------------------------------------------------------
--- a/model/crossbar.py
+++ b/model/crossbar.py
@@ -0,0 +1,82 @@
+# ==========================================================================
+# crossbar.py: configurations that read every dead crossbar choice
+# ==========================================================================
+
+from bitmap import (CB_SELECT_WIDTH, CLUSTER_INPUTS, CLUSTER_OUTPUTS, HEADINGS, LUT_INPUTS, LUTS,
+                    SB_SELECT_WIDTH, TRACKS, XBAR_WIDTH, SiteConfig)
+from fabric_model import (LAST_BIT, OUTPUT_EDGE, SITE_COLUMNS, SITES, SOUTH, VALID_BIT, node_fields,
+                          site_number)
+from operators import site_frames
+
+# Crossbar selects past the cluster's inputs and outputs give 0
+FIRST_DEAD = CLUSTER_INPUTS + CLUSTER_OUTPUTS
+DEAD       = (1 << XBAR_WIDTH) - FIRST_DEAD
+
+# Each LUT collects the other five in one configuration of six and reads
+# dead choices in the others, so 34 configurations give every LUT input all
+# 28 dead choices.
+CONFIGS    = 34
+ZERO_SB    = (1 << SB_SELECT_WIDTH) - 1
+ZERO_CB    = (1 << CB_SELECT_WIDTH) - 1
+OR_TABLE   = (1 << 64) - 2
+NOR_TABLE  = 1
+VALID_SITE = site_number(0, 1)
+
+
+def collector(configuration):
+    return configuration % LUTS
+
+
+def dead_choice(configuration, n, j):
+    """Dead select of LUT `n` input `j`, one step on for each earlier
+    configuration in which the LUT did not collect."""
+    earlier = sum(1 for c in range(configuration) if collector(c) != n)
+    return FIRST_DEAD + (earlier + j) % DEAD
+
+
+def build_configuration(configuration):
+    """Every LUT is the OR of its inputs in mode 0.
+
+    The collector of each site takes the other five LUTs' output 0 and one
+    dead choice, and its length-one track 2y runs straight down to result
+    bit 16x + 2y. At site (0, 1) the collector is a NOR that drives the
+    valid flag, and the next LUT's output 1, which is 1 in any case, drives
+    the last flag. A dead choice that reads 1 sets a result bit or stops the
+    results.
+    """
+    gathering = collector(configuration)
+    sites = []
+    for _ in range(SITES):
+        config = SiteConfig()
+        config.sb_select = [ZERO_SB] * (HEADINGS * TRACKS)
+        config.sb_enable = [1] * (HEADINGS * TRACKS)
+        config.cb_select = [ZERO_CB] * CLUSTER_INPUTS
+        for n in range(LUTS):
+            if n == gathering:
+                others = [CLUSTER_INPUTS + 2 * m for m in range(LUTS) if m != n]
+                config.xbar[n] = [dead_choice(configuration, n, 0)] + others
+            else:
+                config.xbar[n] = [dead_choice(configuration, n, j) for j in range(LUT_INPUTS)]
+            config.lut_table[n] = OR_TABLE
+        sites.append(config)
+
+    # Collectors down their columns
+    for site in range(SITES):
+        if site == VALID_SITE:
+            continue
+        y, x = divmod(site, SITE_COLUMNS)
+        sites[site].sb_select[TRACKS * SOUTH + 2 * y] = 6 + gathering
+        for row in range(y):
+            sites[site_number(x, row)].sb_select[TRACKS * SOUTH + 2 * y] = 0
+
+    # Flags
+    flags = sites[VALID_SITE]
+    flags.lut_table[gathering] = NOR_TABLE
+    for bit, lut in ((VALID_BIT, gathering), (LAST_BIT, (gathering + 1) % LUTS)):
+        _, _, heading, k = node_fields(OUTPUT_EDGE[bit])
+        flags.sb_select[TRACKS * heading + k] = 6 + lut
+    return site_frames(sites)
+
+
+def build_crossbar():
+    return [build_configuration(configuration) for configuration in range(CONFIGS)]
--- a/model/targets.py
+++ b/model/targets.py
@@ -0,0 +1,45 @@
+# ==========================================================================
+# targets.py: random configurations aimed at chosen multiplexer inputs
+# ==========================================================================
+
+import random
+
+from fabric_model import SITE_COLUMNS
+from operators import RandomConfiguration
+
+# Crossbar choice 1 of LUT 1 at site (4, 1), and connection-box choices 8
+# and 9 of cluster input 13 at sites (4, 0) and (5, 0). The random and
+# sweep cases leave some of these stuck-at-0 faults unshown.
+XBAR_SITE    = SITE_COLUMNS * 1 + 4
+XBAR_LUT     = 1
+XBAR_CHOICE  = 1
+CB_SITES     = (SITE_COLUMNS * 0 + 4, SITE_COLUMNS * 0 + 5)
+CB_INPUT     = 13
+CB_CHOICES   = (8, 9)
+TARGET_SEED  = 1000
+TARGET_TRIES = 64
+
+
+def targets(lut_input, cb_choice):
+    return ([("xbar_choice", XBAR_SITE, XBAR_LUT, lut_input, XBAR_CHOICE)]
+            + [("cb_choice", site, CB_INPUT, cb_choice) for site in CB_SITES])
+
+
+def plans():
+    """LUT input and connection-box choice of each configuration."""
+    return [(j, CB_CHOICES[j % len(CB_CHOICES)]) for j in range(6)]
+
+
+def build_target(seed, lut_input, cb_choice):
+    """A random configuration with the chosen selects put in afterwards.
+
+    Random LUTs are mostly parities, so a crossbar input moved to another
+    source still reaches the results. Only one input of the LUT reads the
+    choice, because two would cancel in a parity.
+    """
+    builder = RandomConfiguration(random.Random(seed), {})
+    builder.build()
+    builder.sites[XBAR_SITE].xbar[XBAR_LUT][lut_input] = XBAR_CHOICE
+    for site in CB_SITES:
+        builder.sites[site].cb_select[CB_INPUT] = cb_choice
+    return builder.frames()
