Release 1.2, model: res_mvbits = 255 excludes a candidate; the winner is the lowest
(excluded, total, index).

diff -ruN a/model/fdu_model.py b/model/fdu_model.py
--- a/model/fdu_model.py
+++ b/model/fdu_model.py
@@ -19,6 +19,8 @@
 LAST_GROUP = [0, 1, 2, 3, 4, 4, 5, 5]
 
 COST_MAX = (1 << 40) - 1
+# res_mvbits of this value on a candidate's row 0 beat excludes the candidate from the decision
+EXCLUDED = 255
 Q6_MAX = 2097087
 
 SIG_BYTE = 0
@@ -239,7 +241,8 @@
         coef = forward_transform(residual)
         results.append(decide_candidate(coef, mvbits[k], rates, params))
     totals = [total for _, total in results]
-    winner = min(range(len(totals)), key=lambda k: (totals[k], k))
+    # an excluded candidate never wins over one that is not excluded
+    winner = min(range(len(totals)), key=lambda k: (mvbits[k] == EXCLUDED, totals[k], k))
     return winner, results[winner][0], totals
 
 
