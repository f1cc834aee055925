Release 1.1 functional ECO: STATUS at the line start.

Reason: the running bit and the pass field of STATUS changed one sample
after a line start, since the estimator's phase register takes the line
start only with the line's second sample; the model and the specification
(status and counters) change them with the line's first sample. Found by the
status run of the testbench (+test=status): 10 of 1216 reads of the status
and placement registers differed, each of them STATUS right after the first
sample of a line where an estimate starts, changes pass or ends.

Change: STATUS shows the phase that the pending line start gives, computed
from the phase register and the line start; the phase register, and all
that it drives, are unchanged.

For patch -p1 on a copy of the release sources.

--- a/rtl/gcr_estimator.sv
+++ b/rtl/gcr_estimator.sv
@@ -217,8 +217,41 @@
     end
   end
 
-  assign est_running     = (phase_q != PHASE_IDLE);
-  assign est_pass_status = (phase_q == PHASE_SELECT) ? 2'd3 : ((phase_q == PHASE_IDLE) ? 2'd0 : pass_q);
+  // STATUS reads the phase that a line start gives from the line's first
+  // sample on: line_start stands from that sample to the next, and the
+  // phase register takes it only with the next one.
+  phase_t     phase_status;
+  logic [1:0] pass_status;
+
+  always_comb begin
+    phase_status = phase_q;
+    pass_status  = pass_q;
+    if (line_start) begin
+      if (abandon) begin
+        phase_status = PHASE_IDLE;
+      end else if (eligible) begin
+        case (phase_q)
+          PHASE_ACCUMULATE: begin
+            if (pass_end)
+              phase_status = (pass_q == 2'd2) ? PHASE_SELECT : PHASE_SKIP;
+          end
+          PHASE_SKIP: begin
+            phase_status = PHASE_ACCUMULATE;
+            pass_status  = pass_q + 2'd1;
+          end
+          default: begin
+            phase_status = PHASE_ACCUMULATE;
+            pass_status  = '0;
+          end
+        endcase
+      end else if (phase_q == PHASE_SELECT) begin
+        phase_status = PHASE_IDLE;
+      end
+    end
+  end
+
+  assign est_running     = (phase_status != PHASE_IDLE);
+  assign est_pass_status = (phase_status == PHASE_SELECT) ? 2'd3 : ((phase_status == PHASE_IDLE) ? 2'd0 : pass_status);
 
   // The request stays up until the selector finishes, even if the estimate
   // is abandoned meanwhile, so the selector never loses a handshake.
