--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=held +case=r2",
       "+test=stress +case=singular +fields=1",
       "+test=case +case=r7 +blocks=240",
-      "+test=case +case=r9 +fields=1 +blocks=480"
+      "+test=case +case=r9 +fields=1 +blocks=480",
+      "+test=handshake +case=flat"
     ]
   },
   "spec": "doc/specification.rst",
