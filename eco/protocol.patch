# ==============================================================
# protocol.patch   release 1.3 beat rule in the packet model
# ==============================================================

diff --git a/model/packet_protocol.m b/model/packet_protocol.m
index eb6ba48..3fc4765 100644
--- a/model/packet_protocol.m
+++ b/model/packet_protocol.m
@@ -98,7 +98,7 @@ begin
       clear_held(ref_tri0);
       owe(STATE_ITEM, b.id, b.id);
     case UNKNOWN:
-      clear_held(ref_tri0);
+      -- dropped, and a held TRI0 stays held (release 1.3)
   else
     error "NONE is never transferred";
   end;
@@ -178,7 +178,6 @@ begin
             leaves := true;
           end;
         case UNKNOWN:
-          clear_held(tri0);
           leaves := true;
       else
         error "a beat of type NONE is held";
@@ -273,7 +272,6 @@ begin
           if owed[count].first != b.id then return false; end;
           count := count + 1;
         case UNKNOWN:
-          clear_held(pending);
       end;
     end;
   end;
