Release 1.2 of beam_refine: the CODEBOOK_SIZE register, model part. Applied by make eco to a copy.

diff --git a/model/beam_refine_model.py b/model/beam_refine_model.py
index 819843f..d9c1122 100644
--- a/model/beam_refine_model.py
+++ b/model/beam_refine_model.py
@@ -15,6 +15,8 @@ import sys
 ELEMENTS         = 16
 CHAINS           = 2
 CODEWORDS        = 256
+LANES            = 4
+MAX_GROUPS       = CODEWORDS // LANES - 1   # CODEBOOK_SIZE.groups at reset (release 1.2)
 PHASE_STATES     = 64
 SAMPLE_BITS      = 12
 BEAT_ELEMENTS    = 4
@@ -353,10 +355,17 @@ def gain(c):
     return sat_u(rne(real * real + imag * imag, GAIN_SHIFT), GAIN_BITS, "gain")
 
 
-def best_codeword(v, codebook):
+def scored_codewords(groups):
+    # CODEBOOK_SIZE.groups (release 1.2): groups + 1 groups of one codeword
+    # per lane are scored, codewords 0 to LANES * (groups + 1) - 1.
+    assert 0 <= groups <= MAX_GROUPS
+    return LANES * (groups + 1)
+
+
+def best_codeword(v, codebook, groups=MAX_GROUPS):
     best = None
     gains = []
-    for index, word in enumerate(codebook):
+    for index, word in enumerate(codebook[:scored_codewords(groups)]):
         phases = codeword_phases(word)
         c = correlate(v, phases)
         g = gain(c)
@@ -406,12 +415,12 @@ def local_search(v, phases, c, current_gain):
 # Refinement of one snapshot set
 # -----------------------------------------------------------------------------
 
-def refine_chain(samples, iterations, codebook):
+def refine_chain(samples, iterations, codebook, groups=MAX_GROUPS):
     matrix = covariance(samples)
     s, k = shift_and_start(matrix)
     narrowed = narrow_matrix(matrix, s)
     v, trace = power_iterate(narrowed, k, iterations)
-    (index, phases, c, start_gain), gains = best_codeword(v, codebook)
+    (index, phases, c, start_gain), gains = best_codeword(v, codebook, groups)
     final_phases, final_c, final_gain, steps = local_search(v, phases, c, start_gain)
     return {"covariance": matrix, "shift": s, "start": k, "narrowed": narrowed,
             "vector": v, "trace": trace, "gains": gains, "index": index,
@@ -420,14 +429,14 @@ def refine_chain(samples, iterations, codebook):
             "gain": final_gain, "steps": steps}
 
 
-def refine(snapshots, iterations, codebook0, codebook1):
+def refine(snapshots, iterations, codebook0, codebook1, groups=MAX_GROUPS):
     assert 1 <= len(snapshots) <= MAX_SNAPSHOTS
     assert 1 <= iterations <= MAX_ITERATIONS
     results = []
     for chain, codebook in enumerate((codebook0, codebook1)):
         before = saturations.copy()
         samples = [snapshot[chain] for snapshot in snapshots]
-        result = refine_chain(samples, iterations, codebook)
+        result = refine_chain(samples, iterations, codebook, groups)
         result["chain"] = chain
         result["saturations"] = saturations - before
         results.append(result)
@@ -460,11 +469,11 @@ RESULT_CYCLES      = 2
 REPORT_LIMIT       = 6000
 
 
-def schedule(lanes, iterations=8):
+def schedule(lanes, iterations=8, scored=CODEWORDS):
     rows = math.ceil(ELEMENTS / lanes)
     snapshot = CHAINS * ELEMENTS * rows
     dispatch = ELEMENTS * rows
-    groups = math.ceil(CODEWORDS / lanes)
+    groups = math.ceil(scored / lanes)
     budget = {
         "snapshot update": 2 * snapshot + SNAPSHOT_PIPELINE,
         "power iteration": CHAINS * dispatch * iterations + ITERATION_TAIL,
