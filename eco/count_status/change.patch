diff -ruN -U0 a/model/cla_model.py b/model/cla_model.py
--- a/model/cla_model.py
+++ b/model/cla_model.py
@@ -307,7 +307,8 @@
             changed = False
             for e, (template, entry) in enumerate(operations):
                 rows, totals[e], pass_changed = self.evaluate_pass(rows, template, entry, border)
-                changed |= pass_changed
+                if e == len(operations) - 1:
+                    changed |= pass_changed
             ran += 1
             if self.until_no_change and not changed:
                 settled = True
diff -ruN -U0 a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -668,7 +668,7 @@
         ((keep,),            5,   True,  random_image(rng, 8, width),          (1, True)),
         ((keep,),            4,   False, random_image(rng, 8, width),          (4, False)),
         ((invert, invert),   5,   True,  random_image(rng, 8, width),          (5, False)),
-        ((erosion, keep),    6,   True,  bars(16, 7),                          (5, True)),
+        ((erosion, keep),    6,   True,  bars(16, 7),                          (1, True)),
         ((invert,),          255, True,  random_image(rng, 8, width),          (255, False)),
     )
     for entries, iterations, until, image, expected in runs:
diff -ruN -U0 a/rtl/cla_count_sum.sv b/rtl/cla_count_sum.sv
--- a/rtl/cla_count_sum.sv
+++ b/rtl/cla_count_sum.sv
@@ -72,11 +72,13 @@
       iteration_changed <= 1'b0;
       iteration_done    <= 1'b0;
     end else begin
+      // Only the pass of the program's last entry counts toward the stop
+      // rule.
       if (valid_q) begin
         if (first_q && entry_q == '0) begin
-          iteration_changed <= changed_q;
+          iteration_changed <= changed_q && entry_last_q;
         end else begin
-          iteration_changed <= iteration_changed | changed_q;
+          iteration_changed <= iteration_changed | (changed_q && entry_last_q);
         end
       end
       iteration_done <= valid_q && last_q && entry_last_q;
diff -ruN -U0 a/tests/cases/c128/directed.out.hex b/tests/cases/c128/directed.out.hex
--- a/tests/cases/c128/directed.out.hex
+++ b/tests/cases/c128/directed.out.hex
@@ -4562,7 +4562,7 @@
 000000000
 000000000
 000000000
-000030000
+0003f0000
 100000000
 00000c000
 006000000
@@ -4578,7 +4578,7 @@
 000000000
 000000000
 000000000
-000060000
+0007e0000
 100000000
 000006000
 00c000000
@@ -4594,7 +4594,7 @@
 000000000
 000000000
 000000000
-0000c0000
+000fc0000
 100000000
 000003000
 018000000
@@ -4610,7 +4610,7 @@
 000000000
 000000000
 000000000
-000180000
+001f80000
 100000000
 000001000
 030000000
@@ -4642,7 +4642,7 @@
 000000000
 000000000
 000000000
-006000000
+007e00000
 100000000
 000000000
 000000000
@@ -4658,7 +4658,7 @@
 000000000
 000000000
 000000000
-00c000000
+00fc00000
 100000000
 000000000
 000000000
@@ -4674,7 +4674,7 @@
 000000000
 000000000
 000000000
-018000000
+01f800000
 100000000
 000000000
 000000000
@@ -4690,7 +4690,7 @@
 000000000
 000000000
 000000000
-030000000
+03f000000
 100000000
 000000000
 000000000
@@ -4804,23 +4804,23 @@
 000000000
 000000000
 100000018
-2000001f4
-201000000
-2020001f4
-203000000
-2040001f4
+200000223
+201000002
+20200021f
+203000002
+20400021c
 205000000
-2060001f4
+20600021c
 207000000
-2080001f4
-209000000
-20a0001f4
-20b000000
-20c0001f4
+20800021a
+209000002
+20a000216
+20b000002
+20c000214
 20d000000
-20e0001f4
+20e000214
 20f000000
-3f0000107
+3f0000104
 000000000
 002001000
 000020000
diff -ruN -U0 a/tests/cases/c128/random_1.out.hex b/tests/cases/c128/random_1.out.hex
--- a/tests/cases/c128/random_1.out.hex
+++ b/tests/cases/c128/random_1.out.hex
@@ -8300,7 +8300,7 @@
 201000000
 202000000
 203000000
-3f0000001
+3f0000101
 0ffffffff
 0ffffffff
 0ffffffff
diff -ruN -U0 a/tests/cases/c128/random_2.out.hex b/tests/cases/c128/random_2.out.hex
--- a/tests/cases/c128/random_2.out.hex
+++ b/tests/cases/c128/random_2.out.hex
@@ -446,10 +446,10 @@
 0ffffffff
 0ffffffff
 1ffffffff
-200000000
+200000026
 2010037d9
 202000000
-3f0000102
+3f0000101
 006148551
 025400010
 00600c281
@@ -1733,12 +1733,12 @@
 0ffffffff
 0ffffffff
 1ffffffff
-200000000
-201007400
+20000006e
+201006d87
 202000000
-203000000
+203000679
 204000000
-3f0000102
+3f0000101
 000000000
 000000000
 000000000
@@ -2643,12 +2643,12 @@
 0ffffffff
 1ffffffff
 200000000
-201003400
+201002e58
 202000000
-203000000
+2030005a8
 204000000
 205003400
-3f0000102
+3f0000101
 04435caed
 0f00cc2ca
 0cac85fca
@@ -4545,10 +4545,10 @@
 0fff7ffff
 0ffffffff
 1ffffffff
-200005863
+20000072c
 201005863
 202000000
-3f0000102
+3f0000101
 0f4e8bee0
 0ed40504d
 0e6c44c67
@@ -6514,89 +6514,91 @@
 0cb1616c4
 07c2fc9cd
 1ec3ea46a
-000004000
+010004000
 002800000
-000012000
+000052200
 000220200
-021400000
+021400040
 000000020
-008004800
-000040008
+028004800
+000041008
 080000004
-000080000
-000040080
-000040000
+000090000
+000044280
+000140100
 050101100
 004000800
-000100000
-100000000
-0fd5ff5ef
-0ffff77fc
+080501210
+100000800
+0fd5fb5ef
+0ff7f77fc
 0f7effff7
-06dffffcb
-0ffff5dff
-0ffffdfff
+06dfffdcb
+0deff5dff
+0ffffdfdf
 0fffffd5f
-0fdcfbeff
-0fd7ffc4e
-0ff1ffbff
-0fffff7ff
-0f7ffffff
-0fafbffff
+0fdcfbef7
+07d7ffc4e
+0ff17fbff
+0fffff57f
+0f7ebffff
+0faebffff
 0ffbf9ffd
-0ffffffff
-1ffffffff
-002200000
-000000800
+07fbfefff
+1fffff7ff
+002204000
+000800801
 000000008
-080000004
-00000a000
+080000214
+00100a000
 000002000
 000000280
-002004000
-002000000
-000000400
-000000000
+002104000
+082000080
+000080400
+000000280
 000000000
-005000000
+005100000
 000400002
-000000000
+000401000
 100000000
+0fddfbfff
 0ffffffff
+0fffffff7
+07ffffffb
+0ffffdfff
+0ffffdfff
 0ffffffff
+0ffefbfff
 0ffffffff
+0ffbffbff
+0fffffdff
 0ffffffff
-0ffffffff
-0ffffffff
-0ffffffff
-0ffffffff
-0ffffffff
-0ffbfffff
-0ffffffff
-0ffffffff
-0ffffffff
+0fbefffff
 0ffffdfff
-0ffffffff
+0ffbfefff
 1ffffffff
+000200000
 000000000
 000000000
+080000004
+000002000
+000002000
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+000000200
 000000000
 000000000
 000002000
-000000000
+000401000
 100000000
 0ffffffff
 0ffffffff
 0ffffffff
+0fffffffb
+0ffffdfff
 0ffffffff
 0ffffffff
 0ffffffff
@@ -6606,9 +6608,7 @@
 0ffffffff
 0ffffffff
 0ffffffff
-0ffffffff
-0ffffffff
-0ffffffff
+0ffbfefff
 1ffffffff
 000000000
 000000000
@@ -6624,7 +6624,7 @@
 000000000
 000000000
 000000000
-000000000
+000001000
 100000000
 0ffffffff
 0ffffffff
@@ -6640,7 +6640,7 @@
 0ffffffff
 0ffffffff
 0ffffffff
-0ffffffff
+0ffffefff
 1ffffffff
 000000000
 000000000
@@ -7442,12 +7442,12 @@
 0ffffffff
 0ffffffff
 1ffffffff
-200003af5
-2010073bb
-2020073bb
-203003af9
+200003a78
+2010073e4
+2020073e4
+203003afb
 204000000
-3f0000003
+3f0000101
 01abc8692
 0838c2c80
 0ca39d0e1
diff -ruN -U0 a/tests/cases/c128/stop_rule.out.hex b/tests/cases/c128/stop_rule.out.hex
--- a/tests/cases/c128/stop_rule.out.hex
+++ b/tests/cases/c128/stop_rule.out.hex
@@ -1329,81 +1329,81 @@
 000000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 100000000
 000000000
 000000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 100000000
 000000000
 000000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 100000000
 000000000
 000000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 100000000
 000000000
 000000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 100000000
 000000000
 000000000
@@ -1549,9 +1549,9 @@
 000000000
 000000000
 100000000
-200000000
+2000001e0
 201000000
-3f0000105
+3f0000101
 0d8a7edf4
 097c9ab0d
 01f95d4ba
diff -ruN -U0 a/tests/cases/c160/directed.out.hex b/tests/cases/c160/directed.out.hex
--- a/tests/cases/c160/directed.out.hex
+++ b/tests/cases/c160/directed.out.hex
@@ -3982,7 +3982,7 @@
 000000000
 000000000
 000000000
-000030000
+0003f0000
 100000000
 000000000
 00000c000
@@ -4002,7 +4002,7 @@
 000000000
 000000000
 000000000
-000060000
+0007e0000
 100000000
 000000000
 000006000
@@ -4022,7 +4022,7 @@
 000000000
 000000000
 000000000
-0000c0000
+000fc0000
 100000000
 000000000
 000003000
@@ -4042,7 +4042,7 @@
 000000000
 000000000
 000000000
-000180000
+001f80000
 100000000
 000000000
 000001000
@@ -4082,7 +4082,7 @@
 000000000
 000000000
 000000000
-006000000
+007e00000
 100000000
 000000000
 000000000
@@ -4102,7 +4102,7 @@
 000000000
 000000000
 000000000
-00c000000
+00fc00000
 100000000
 000000000
 000000000
@@ -4122,7 +4122,7 @@
 000000000
 000000000
 000000000
-018000000
+01f800000
 100000000
 000000000
 000000000
@@ -4142,7 +4142,7 @@
 000000000
 000000000
 000000000
-030000000
+03f000000
 100000000
 000000000
 000000000
@@ -4284,23 +4284,23 @@
 000000000
 000000000
 100000018
-2000001f4
-201000000
-2020001f4
-203000000
-2040001f4
+200000223
+201000002
+20200021f
+203000002
+20400021c
 205000000
-2060001f4
+20600021c
 207000000
-2080001f4
-209000000
-20a0001f4
-20b000000
-20c0001f4
+20800021a
+209000002
+20a000216
+20b000002
+20c000214
 20d000000
-20e0001f4
+20e000214
 20f000000
-3f0000107
+3f0000104
 000004000
 000000000
 000000000
diff -ruN -U0 a/tests/cases/c160/random_1.out.hex b/tests/cases/c160/random_1.out.hex
--- a/tests/cases/c160/random_1.out.hex
+++ b/tests/cases/c160/random_1.out.hex
@@ -7324,7 +7324,7 @@
 206000000
 207000b40
 208000000
-3f0000001
+3f0000101
 0ffffffff
 0ffffffff
 0ffffffff
@@ -10060,32 +10060,32 @@
 03928241d
 0b1e3e895
 1fb25dbd8
-200000001
+200000002
 2010043d6
-3f0000004
-0ffffffff
-0fff7ffff
-0fffffffd
-0ffffffff
-0ffffffff
-0ffffffff
-0fffffffd
-0dfffffff
-0dfffffff
-0ffffffff
-0ffffff7f
-0ffffffff
-0ffffffff
-0ffffffff
-0ffffff7f
-0ffffffff
-0f7ffff7f
-0fffff7df
-0ffdfffff
-1fffffdff
+3f0000102
+07f7fdfdf
+0fff77dfd
+0ff57f7fd
+0dffddf5d
+0ffffddf7
+0fdffffff
+07ff7ffdd
+0d7ff7d5f
+0dffddffd
+0fff7f7ff
+0757fff5f
+0ffff5fff
+0ffffd7ff
+0fffd5f77
+07fdfff7d
+07fffffff
+0f7fff777
+0f7fff7d7
+0fddf7fdf
+1f7ff7d7f
 055f57577
 0d54fd757
-0ddff5fd5
+0ddffdfd3
 075ff77f7
 05555755d
 07f557dd4
@@ -10096,585 +10096,585 @@
 0ffd5d4ff
 0d555ffd5
 0dfdf7d5d
-05577f5dd
+0d577f5dd
 0d57574f7
 0d55d577f
 0cf55dcdf
 05df54d3d
 0d737f577
 15d7dd3d5
-0ff5fdfdd
-07dff7dfd
-0775cf77f
-0df77dd5d
-0ffdddff7
-0fdffd7ff
-07f77dfff
-0f77f77df
-0ffffd7dd
-0f5f7dfff
+0ff5fdddd
+07fff7dfd
+0775cd777
+0df77d55d
+0ffffdff7
+0fdf7d7ff
+07ff7dfff
+0f57f77df
+0ffffd5dd
+0f5f7ffff
 0557f7fd5
 0ffff577f
 07575dfff
 0ffdddff3
 0ffdfcffc
-0fff7fdff
-0ffdf77f7
+0fff7ddff
+0fff777d7
 0f77ffff7
 07dff5fdf
 1f7ff7f3f
-077fdf7f3
+0f7fff7f7
 0f375df57
-0ddf3fcf7
-07dfd7fdf
-0df33775d
-0774dfd7d
-0d4f5777d
-04fdcdd7f
+0ddf7fcf7
+07dfd7fff
+0df375755
+0774dfd7f
+0d4fd777d
+0cfdcdf7f
 05dd57fff
 05f7f3d5d
 0ffdfd73d
-0dddffdfd
-0dfdd3ddf
+0dddfcdff
+05fdf3dff
 0f7ff75df
-05df73cdf
-05f7d7f7f
+05ff73cdf
+05f7d7d7f
 0553ffd7d
-0f5d5dd4d
+0fdd5dd4d
 0f75dfd77
-15d77d5fd
-0ddd35dff
-0ffcf77fc
-0f75f7fcd
-0d35fff3d
-037fffdff
+15d77d5ff
+0ddd355f7
+0ff5f77fc
+0f5577fcd
+0d35fff5d
+037f7fdff
 0ffff77d3
-0ffcfdffd
-0fff7f3dd
+0ffcfdfff
+0fff7f5dd
 0f7ffff74
 0f4dff7ff
 05df5fff3
-0d777ff73
-0fd73f335
+0f777ff75
+0fd53f335
 0fdf7fff7
-0f37df7f3
+0f77df7f3
 0fdd7d7fd
 0fff5fff7
-04ff773ff
+04fff73ff
 07ffff3df
-1f7cf7f73
-0ff3fffcd
-0d7fdfdf7
+1f7df7f73
+0fd3fffcd
+0d7dffdf5
 0dfffd5ff
-07ff555f7
+07ff55577
 0fdfdd75f
-0dd77dd7f
+0dd77d57f
 0d73ff753
-0d5ddff73
+0f5ddf773
 0fd7d77df
 07ff75f77
-0f77ffddf
-03ddd5fff
-05dffdfff
+0ff7ffddf
+03ddd5ff7
+05fffdffd
 0774dd5dd
-07fffdddf
-05d7d3d5f
+077ffdddf
+05f7d3d5f
 05d3fd7fd
 0ff4ddfd5
 0fd5d4f75
-1df7fd5df
+1df5fd5df
 0ddf5dd7f
-07d335fff
+05d335fff
 0f777ff57
 0d5dfffdf
 05fd7fdf5
-077dd3fcf
+077dd7fd7
 03dffffff
 03f3754cf
 077f3ffff
 0dcfff4df
-04df775fc
-0ff7ff77d
-0f373fdd7
+055f777fc
+0fd7df77d
+0f573fdd7
 0fcff7f3f
 0dff5f737
 0f3fffff7
 0f7fdfd5f
 0d4ff77ff
 077fffddf
-174f57f7d
+174f57d7d
 073dfd7d4
-0f7fffdd5
-075fd5f7c
+0f7fffdf5
+07dfd5ffc
 07f37fdf5
-0fd7fdd5f
-0ddd7ff7c
-0ff5777f5
-0f7fdf7fd
-07ddfdd7d
+0fd7fdf5f
+0ddf77f5c
+0ff5777fd
+0f7fdfffd
+0fddfdd7d
 0f3dd5ff7
-0ffcddfdf
+0dfcdd3dd
 07fd77fdf
-07fdf737d
+077df737d
 077fdfff5
-0f57f5cfd
-05fd5dfdd
-075375ff5
+0f77f5cfd
+05ff5dfd5
+07d375ff5
 03ff5ddd7
-0f7f75f75
-1fffddfd3
+0fff75d75
+1ffffdfd3
 0cff53d3f
-0df577f3f
-0cf77fcd7
-0fffdd77f
-057df73ff
-0f75cdff3
+0df577f3d
+0cf7ffd57
+0fffddf7f
+0575f73ff
+0f73cdff3
 037fdfdcf
 04f574f57
 0df357ff7
 0dff7f4fc
-03f3f7f77
+03f3d7f77
 0dd7ffff5
-0cf7dfff7
+04f7dfff7
 0dd5f55cf
-07ffdf7f7
-0753ff53f
-0d7fdffdf
-0f7cff775
+073fdf7f5
+0f55ff53f
+0cffdffdf
+077cff77d
 04fdff7ff
-1ff53777f
+1ff557f7f
 03ddff7f5
-037fdf7f5
-0fdcf57fd
-0d4f77fdd
+037fdfff5
+0fdcfd5f5
+0d4f74fdd
 0fdf5cf75
-0dfffd57f
+0df7ff57f
 0ffdf537f
 0fdfdfcfd
 0f5ffddfd
 0fdddfff7
 0fcffd5dd
 077df55cf
-0fdff774d
+0fdff77cd
 073f5ff7f
 0df577f5f
-0fdf57ff5
-07d5f7f3c
-0cd3dddcf
-0fddf4d74
-15fffcfd3
-0f7fdfd7f
-0fd574f3f
+0ff757ff5
+05d5f7f3c
+0cd3ddfcf
+0ddff4d7c
+1dff7cfd3
+0fffdfd7c
+0fd574f3d
 05f7cffdf
 07fccfdf7
 07fcf7cdf
-0f57d3fcc
-037777fd5
+0f57d3fd4
+03777ffd5
 0737f3ff7
 04f757f53
-05377775d
+05375775d
 0f7d5fff3
-0ddff7ffd
+0ddfffffd
 05777dcff
 0dfdf7f55
 0fdfcd7f5
 0d3ffd5ff
-0dffdf5f7
-0ffff737f
+0dcfdf5f7
+0ffff757f
 07f3cffcf
 1f57ffd3f
 04dff57d7
-0f7fffff7
+0f7ffff77
 0f5d7df77
-0dd7fd7fd
-0dd7df7f7
-05fdfff7f
-0fdfcf57d
+0df7dd7fd
+0dd7dffd7
+05fffffdf
+0fdfdf57f
 0dfdffffc
-0fdfdd5ff
-0ff7dddf3
+0fdffd5ff
+0ffffddf3
 0dd7f57cf
 0f754d57f
-0f5fd73dd
+0fdfd73df
 07fffd4ff
-0f757fd7d
+0ffd7fd7f
 07fd5ffd5
-075df77df
-0375ddfd5
+075df7fdf
+0375dd7d5
 0ddf3d5ff
-1cffdd7fd
-0ffdffd7d
+1cffdd7ff
+0ffdffd7f
 0fdd7ddfd
 0cffdfdfd
 0f3cf7d5f
-0ff57cf7f
+0ffd7cf7f
 0fd3f3cf7
-0ff7ffff3
+0ff7dfff3
 075f75dff
-0f7737dd5
-0f4f3ff5f
-0f5d7fdfd
-0fdffffdf
+0f7737fd5
+0f4f5ff5f
+0f7f7fdfd
+0fdf7f7df
 0cfffdf73
 0d757ffd5
-04cfd77f5
+04d7d77f7
 0d53f7d7f
-0dff5cd75
+0dfd5cd75
 0fdff7dff
-0ffff7f57
+0ffff7757
 1fdfffd53
-0757753d3
-0d7fd7753
+0757f57d3
+0d7fd7553
 0fdd77fdf
 0ff3fd3fd
 0dcff7cd5
 05ff7ffcd
 0fdd3d5cf
-0ff7df75f
+0ff75d55f
 07fcfd37f
-07fff7df3
-05f3d7357
-0f75d7777
-0fd55f77f
-07dfdd77d
-0ffd7cd7f
-0fdfddfdd
-0d57d7fdf
-05d55d757
+07ff77df7
+0d33d7357
+0f55f7f77
+0fd55f7ff
+07dfdd77f
+0fdd7cd77
+0fffd5fdd
+0f57f7fdf
+05f55d557
 0f5dddfff
-1d7d5ff7f
-0dfcfffff
-07d57dfff
+1d7f5ffff
+0ddcff7ff
+07f57dfff
 0d7fdd775
-057ffdfff
+057ffffff
 073f7f7ff
-0f7dcdd7f
-0d7ff7f7d
+0f7dd5d7f
+0d7df7f7d
 05f5ffffd
 0f77d7fd5
-0d57fd37f
-07ff7dfff
-05ff3ccfd
-07fff4cff
-0d75f7fd3
+0d57fd377
+0fff7dfff
+05ff3ccfc
+07fff5cff
+0d75f7fd5
 053fd3fd7
 0f377ff7f
-03dd3fdfd
-0f3ffffff
+03f53fdfd
+0f3f7ffff
 0cf37f7ff
 17d3f54d3
-0f7ff7ff5
-0d3fd77fd
-0fdfd7ddf
+0d7ff7ff5
+0d7fd77fd
+0fdff7ddf
 0fddf3775
-0df5f5d77
-05d3ff7f5
-03df5d7d7
-0dcf5f7df
+0df5f5577
+05d3df7f5
+03dfdd7d7
+0fcf5f7df
 0ddd7ddff
-07fd77fdf
+07fd7f7df
 0fdcd7dff
-0f5df7fd7
-0d7d5fff7
-0ddf5d77f
+0f5df7fd5
+0d7d5dff7
+0fdf5d777
 0fffffffd
 0ffdd5fd7
-0f3fff757
+0f7fff757
 0df5ffdf4
 0fffddd77
 1f7ffffff
-07df7f55f
-0ff57fd77
+07ff7f55f
+0f757fd77
 0d373df77
 05f7ffdff
 0fffdf7dd
-0f5f35df7
+0f7f35dff
 0f3cffdfd
-03fdf5d35
+03fdf5f35
 0377dff75
-0d77cfff7
+0d7f4fff7
 0df7ff7ff
-04ff3d3fd
+04ff3d7fd
 0ff7ff55f
-0337f7dcf
+033777dcf
 077d57d5f
-0cf7dfffd
-0df575dfd
+0cf7ffffd
+0d7575dfd
 0f3f5f7ff
 0cdfff7fd
 15df5d7d5
 0d37d4ff4
-05fff775d
-0dfdf75dd
-0f5ddf75f
+05ffff7dd
+0ffdf75dd
+0f5dfffdf
 05d77ddf7
-0ff7ff34f
+0f37f334f
 0df7ddf57
-0f5d5f3ff
+0f5f5f3ff
 0ffd3dfdf
 03cdfd7dc
 074f55dd7
-07f7f7f7f
+0ff7f777f
 075ffdff7
-0fffdf77d
-0dd7fd7f7
+0fffdf7fd
+0df7f57f7
 0fdf3f7d3
 07ffcff57
 07fff4d77
 07f7d75df
-1f77ffd3f
-07fdffdf7
+1f77ffd7f
+07fdffdff
 0f754dcff
-03f7fdf77
+05f7fdf7f
 0cff34cf7
 0f7fd7f7f
-07fd57f7c
-0f5d775fd
+07fd57ffc
+0f5d575fd
 0ff3fdf35
 0f77ffd77
-0fff3fd37
-0ffdf777f
+0fff3fd77
+0ffdff77f
 0f5f5ffdd
 0df55f57c
-0d5df5ccf
-073d5fd5f
+0d5df7ccf
+073d5dd5f
 0dfdf7fff
-0f7d3dcfd
+0f7d3ddfd
 0ff7dffcd
 0d7f7cff7
-1ffdf7fff
-0dd3777cd
+1ffdf7f7f
+0dd7777cd
 0fdfff7dd
-0f4f577cd
-07d7fffcd
-0fd77ff57
-0d5ffd4d7
-0577fdf5d
+074f577dd
+07d7fffdd
+0fd77ffd7
+0f5ffd4d7
+05f7fff5f
 05ffd73ff
-07dcf73df
-05f7f57f7
+07dcff3df
+05f7f577f
 075f4f5d7
-0ff4f5577
-0f4ff7fd3
-07777fffd
-0ff777ff5
+0ff4f5575
+0d4ff7fd3
+07f773ffd
+0ff7f7ff5
 077fdf55c
-0fdffffd3
+0fdfffdf3
 0f7d7553f
-07d7f7ff7
+07d7f7fff
 17d77d5d5
-07ffdcdff
-057f75fff
-0ffdfdd7f
-0d7d53f7f
-0f7ff74fc
-03f777ffd
-0fdf73df3
-0f75fff5d
+07f7dcdff
+057f753ff
+0ffdfdf5f
+0d7d53f5f
+0f7ff74f4
+05f777ffd
+0d5f73df3
+0f7dfff5d
 0f3fcff7d
 0f7fffdcd
-0ff7fcf77
-07dfdfddd
+0ff7fcf7f
+07dfdffdf
 0dff5d57f
 0cdddfd57
-0cfcfd75f
-0ff5f5f77
+0cfcfd75d
+0ff5f5ff7
 0df7fd33f
 07d7cfffd
 0f7d5cf4d
 1dfdf3f3f
 0fdd77f77
-0fd5dff57
+0ff5dff57
 0d7f7f3fd
-0fdfff7fd
-07d55fff7
-0f5cddd5f
-0df7df74f
+0f5fff7fd
+07f55fff7
+075cddd5f
+0df7df7cf
 05cfff4ff
-07ff7dfff
+07ff7dffd
 0fd5ff7ff
 05dddfdcf
 0df5f7373
-07d7f3dd7
-0ff37d7fd
+07d7f3fd7
+0ff37f7fd
 03d7dfff7
 07dfff4df
 077dffff5
 0d3d7dfdf
-0ff77fdfd
-1f5d5fff7
+0ff7ffdff
+1f5f5fff7
 0d7ffd5ff
 073fff3fd
 0ffdf7f57
 0ffddcd77
-0f3fff75f
-05f7f7ff7
-077ff4cfd
+0f3fff757
+05f7ffff7
+077ff4d7d
 0f7f7dfd7
 0cdfdffff
-057f7ddd4
+057f7d5d4
 0f7ff737f
 07cf5dfdf
 0ffd5f3fd
-03ffd3f57
+03ffd7f57
 0ffcff7ff
 0dfff5fff
 0fd7d4dff
-07f7d75f7
+07f7d55f7
 0f5cdcf73
-17f3fddff
-0fd553fdf
-05fff7f77
+17d37ddff
+0fd553fff
+0dfffff77
 0f7f7d5ff
-055f7fdcf
+055f7ffcf
 07f575dff
 0fddcdd5d
-0cf5dffd7
-0dfdd353f
+0cf5dfdd7
+0dfdf353f
 0ff5f57f7
-0ddfdff3f
+0fdfdff37
 07d7cdffd
 0dfdff5f7
-0757f7fd7
-0fddff77d
+0757fffd7
+0fddf77fd
 0f53dddf7
-07dddf3f7
-05fd7ff55
+07ddff3f7
+0dfd7fd55
 0d7d3ff5f
-05f3f7ddf
-1d7f5775d
-057ddf535
+05f3f7fdf
+1d7fd775d
+057fff535
 0f374fcdf
-07fcd7f74
-0fd7dd3fd
+07fcd7f7d
+0ff7dd3dd
 0dffdf777
-05777f3f7
+05577f3d7
 0fdf7ffff
 0f773fff7
 0f7f7fdff
-033d7f7fc
-0d7dffd5d
-0f5f75f5d
+053d7f7fc
+0d7dfff5d
+0d5f75f5d
 0cfdcd5fd
 0ff7dfcf7
 0dffff75f
 0f7737f5d
-0fdff77ff
-03d7fddf4
-0f4f5d335
-17ccfcdf7
-0fd3377ff
-0cfdff7f5
-0dd7fd7cf
-073dffff3
-077577ddd
-0ffcd5f7f
-0fd5d5d5f
-04fdf55dd
-0dffd7dd5
-0ff7dfddf
+07dfff7ff
+03d7fddf5
+0f4f5d535
+17cd7cdf5
+0fd777fff
+0cfdffff5
+0dd7fd74d
+077dff7f3
+0775775dd
+0ffcddf7f
+0ff5f5d5f
+04fdf55d5
+0dff57fd5
+07f4dfddf
 07ff3d3f3
 0ff5ffff7
-0fffffff3
+0ffffdff3
 055d75fdf
-0f75d4df5
-07ddfd5d7
+0d75d4df5
+07fffd5f7
 0f75cfd5d
-0ffddff7f
-07fdf7fff
-1dffd7f5f
-0dfffcd7f
-07d754d5d
+0ffddff7d
+07fdf77ff
+1ffdd7f5f
+0df77cd7f
+07d754d5f
 0f7f5ffff
-0dff57d7f
+0d7f57d7f
 0dffddf7f
-0f5ff7fdc
-0d3f3fff5
-0fffdf7ff
+0f5fd4fdc
+0d373fff5
+0fffdffff
 07d7ff3ff
-0d3ff57ff
+0f3ff57ff
 0fd7fffcf
 0d7ffd5ff
 0dffcdf7f
 0ff7ff575
-07fffff7f
-0f3337f3d
+07fffdf73
+0f7354d3d
 0dfffd7f7
 03d37d5f7
 0dfffffff
-135f7d5ff
+175f7d5ff
 0f5d57fdf
 0d7dffff3
 0ff5f5fcd
-07fddf7ff
+07fdff7ff
 0755f77d7
-07f7dff37
+07ffdff37
 0ffdf575f
-0575fcdd7
+0575fddd7
 0dfd7fff7
-03fd77d5f
+03fd7fd5f
 07fd3f73d
 03d77ffd5
 0fd77fdd7
 057df5fff
-05f7df4f7
-0dffffff7
-0ffd5f54f
-0f3fd7f7d
-0fdffdd5d
-1ffdd7fdd
+0df7df4f7
+0d7f7fff7
+0fff5fd4f
+0f37d7f7d
+0fdfffd5d
+17fdd7fdd
 07f3ffdf5
 03f7fd57f
 0fdf7f7ff
 0ff737d57
-0dffddd7f
-0f4d7ddff
+0dffdd57f
+0f4d5ddff
 077f5f5f5
-0fff5ff3d
+0fff5df3d
 0f57f5f5d
-0f73cf7ff
+0f73df7ff
 0f7ff7ff7
 0f7dfdd7f
-07ddd573f
-0f775f55d
+07fdd573f
+0ff75f55f
 0fcff7fdd
 0ff4d54dc
 05f3f4ffd
 05fffddf7
 0ff5f37f3
 1fdfffff7
-0f7f55ffd
-0ffd777df
-077755f55
+0fff55fff
+0ffd77fdf
+0777d5f55
 0f5dfd3fd
-0ff5dfff7
-04fff7f54
-0fd5d4f5f
-0557fdff7
+0ff5ffff7
+04dff7f54
+0fd5f4f5f
+0557ffff7
 0dfdff7f7
-0f5f7fdd5
-07d55dfdd
-07d7d7f5d
-0d3d7fdff
+0fdf5fdd5
+07d55dfd5
+0fd7d7fdd
+053d7fdff
 04fdf7ff3
 0ffd4d577
-05f7f7fff
+05fffffff
 0f7f5ff57
-0f3df7f5d
+0d3df7f55
 0f5f7fdff
 173d57d5f
-0cfdfff53
-05dfdcff5
+0cfdf7f53
+05dddcff5
 0dfcff5ff
-0df737fdd
-0ddf35d7f
-0ff5dddff
-0d7f3fffd
-0ffff3d7d
+0df737fdf
+0ddf55d7f
+0ff5ddfff
+0d7f5dffd
+0ffff5d7d
 0777d4d5d
-04fdf777f
-0ddff7fff
-0f7d7dcff
+04fdf7577
+0dfff7fff
+0f5d7ddff
 0ff3f7ffc
 0ff7df7ff
 07f7fffdc
@@ -10682,160 +10682,160 @@
 07d3f3fff
 0ff3ddcff
 05f7fdf57
-1ff7ff7fd
+1ff77f7fd
 07df4f7ff
-0ff773f5f
-0ff7f5ff7
-0dfcffff3
-0ff7ff7fd
-074ff73fc
-0775f7777
-055f5f7d7
+0ff773fdf
+0ff7f5fff
+0ffcffff3
+0ff77f7fd
+074ff77fc
+07fd77777
+055f577d7
 0fddffff7
-0fd77dddf
+0fd77dfdf
 073dfd55d
-0fd7d37df
+0fd7d35df
 0d5f7ddf7
-0d5f75df5
-0d5d577f7
-05fd3fdf7
-05ff5fd5d
+0d5ff5df5
+0d7d577f7
+05ff7ffff
+0dff5fd5f
 0ddff73d7
 0f4d7f7ff
-175dd7d7f
+1755d7d7f
 0ff5fdd75
 0fdcdfcff
 0d5fdff4d
-03f7dfd7f
+03f7ffd7f
 0ffddffdf
-0cfd4df77
-0ccfddcdd
+0d7d4d777
+0d4fdd4dd
 0ff7fdffd
-057f5f5dc
-0fffff3f7
+0d7f5f5dc
+0fffff7f7
 0fff5fff7
-0775fff7d
-0f7fd77cd
+07f5fff7d
+0fffd77cd
 0ff4cf7ff
-03fff7f7f
-0f73fd34d
-0ff5fd7f3
-07ffdff7c
-0fffd7dff
-1ffffdfd5
+033ffff7f
+0f777d355
+0ff5fd7d3
+07fffff7d
+0fff57dff
+1fffcdfd5
 0fff773df
 0d77f5fd5
-077d75fff
-0f5d357d3
-0f5375775
-0fd7ffddc
-07fdf7ff7
+07fd55fff
+0f5d757d3
+0fd375775
+0dd7ffddc
+05fdf7ff7
 0dfd57757
 0ff5f5f77
-07df75ffc
+07df757fc
 0df5fd77d
 0ccf7d7df
 0cf77df7f
 0f7ffdd57
 0ff54f7d7
-0fdff7fff
+0fd7f5fdd
 0fdf57f7f
-0d5d3f7df
+0d5d3ffdd
 07d5fd755
-1f77ffd7f
+1f77fff7f
 07d7dcf75
-0fdddff77
-0cffffdff
-0dffffd7f
-0cffdfdff
-077f5df3f
+0fdddff7f
+0d7ffffff
+0dff7fd7f
+0d7fdfdff
+077f5df7f
 0f7f5f3ff
 0ff7fddfd
-0dcf4fddc
-0775dfd57
+0dd74fddc
+0f75d7d57
 0f5f5ffd7
 0ffdfff77
 07ffd7dcf
 07d3df7fd
-0f7ffdf7d
-0d73ff7ff
-05f7fd7df
-07f3fcf7f
-0d7f77f7f
+0f7ffdf7f
+0d75ff7ff
+05f7cd7df
+07f7fcf7f
+0d7f77fff
 17dd553d5
 0ffdffddf
 053775dcf
-07fd75357
+05fd75357
 077df77df
-0fd57df5d
-0dfcf75f5
-05dffff7f
-0d4f5f75f
-07fdfd737
+0dd57df5d
+0dfcf5575
+05dffffff
+0d4f5f75d
+07ddfd737
 0fdf7dfff
 0ff4fd7fc
-0f575d5f7
+0f575d5ff
 0cd77dffd
 0fff77d77
-0dd55f5d3
-0fff7fd5d
+0dd55f5d7
+0ff77fd5d
 0fddffdf7
-0fdf5fdd5
+0fd75fdd5
 075ddd4dc
 1d73fffff
-0dd3dff37
+0dd7dff37
 0ffddff7f
-07f7ffffd
-07d75df77
+0ff7ffffd
+0fd75df77
 073fdf5ff
-075fffff7
+075ffffff
 0f77574dd
 07fcf5fff
 0df757dfd
-0ffdd37d5
-0fdfd7d57
+0ffdd77d5
+0fdfd5d57
 04fdfff4f
-07dfdf757
+07ffdf757
 07f5df7cf
-07fff4fff
+07fff4ff7
 05fdd5ff7
-07ffdf7dd
+07ffdf7fd
 0d7dfd37f
 0cf7ffff7
 1fdf75dfc
-077fd7ffd
-05fd77fd5
+0777f7ffd
+05fd57fdd
 0dffff777
-0d7df77f4
-0dfff5d74
+0d7df77fc
+0dfff5f74
 0dfdd554f
 05dcffff3
 0d5fcf757
-0f5ffd757
-0757ffd7f
-0f74fff7d
-0fdfdddff
+0f5fdd755
+075ff757f
+0f74ffffd
+07dfdddff
 0d3f7dffd
-0f5f77dff
+0f5d77dff
 0ddfdfd54
 0f737f54d
 0f777ff3f
 0fd75ffdc
-0fdd553dd
-1df4dfd5f
-0dcf3fd57
-0f73fd5ff
-0ff7d7fff
-0fd77fd4f
-0f777f3cf
-0ff77fdfc
+0fdd553d5
+1df4dff5f
+0ddf3fd57
+0f73fd5cf
+0fffd7fff
+0f577fdcf
+0f777f54f
+0ff77fffc
 0fffd7f7f
 0ffd3fdfd
 0ffddfdfd
-0dfffdf57
+0fcffdfd7
 0dcfddcdf
 0f75fff5d
-0dfdff5d7
+0ffdff5d7
 0ffffff7d
 03f7f53ff
 04dfddfff
@@ -10843,86 +10843,86 @@
 07fffd37f
 0573fff3f
 175ff53f7
-0f7dffffc
+0f5dfff3c
 0cdff7f7f
-0dcd3d77d
-05fddf7fd
-07fddff7f
+0dcd357fd
+05fddf4ff
+07fddf7ff
 07fcd73df
-0555fd7d7
+0555fd757
 07d3fd777
-077335ff7
+07f335ff5
 03ffff4fd
 0f3f777fd
 04fffddf3
 035f7fffd
-0d5dddfdf
-0fdddff7d
-0fff77575
-0d773ff75
-0dffddfdf
-0fdf575f5
-1cf54ff7f
-0ff777cff
+0d5dfdfdf
+0ffddff7d
+0ffff7575
+0d777ff75
+0dffdffdf
+0fdf575fd
+1cf74ffff
+0ff577cff
 0ff77f7ff
 07ffffcd7
-0fff7dfd3
+07ff7dfd3
 0d7ffdcfd
 0f77fff74
-0ff75fffd
+03ff5fffd
 0d7f73cff
-0ccfff55f
+0cdfff55f
 0fdd75fd7
-05f7dfd77
-0fd55777f
+05f7dfd75
+0fd55577f
 0ff5dfd7f
-0fff3353d
-073777777
+0ffd7353d
+0737777f7
 05d4fdfdf
-03ddfd5df
+03dd7d5df
 0757735f5
-07fffdf4f
-1fdfff4dd
-07f7ffff5
-07fdd7d77
-0f755dffd
-0f77dd57f
+07fff5d4f
+1fd3ff55d
+0fffffff5
+07fdd7577
+0f755fff5
+0f775f57f
 0ff7d37d7
 05dfd5dcf
-0fcff57d7
+0fcfd57d7
 03dfdfffd
-07fdf5ff7
+07ddf5ff7
 0777cf3fd
 0f5d7d7dd
-07ddffddf
+07ffffddf
 035ffd7dd
-05dfffff3
-0ffdddcdd
-0fdfd7d7f
+05df7fff3
+0ffddd4dd
+0fffd7d7f
 0ff7f3f77
-07fccff5f
+0ffcdff5f
 0dd57ffff
-157f5cff7
+157f5cdf7
 0f4f754cf
 0ffffdfdc
 05dff377f
-07dff3dff
+07dff3fff
 0fffffdfd
-0fd5ffffc
-0dfdfffdd
-0f77f75dd
+0ff5ffffc
+0dfdffffd
+0f77f75df
 0d375f77d
 0ccf7fff7
 05f7f3d3f
-0f3357775
+0f3357f75
 0ff75fdff
 0ffff554f
 0ddf3ffff
 07337f7d5
 0fcfdf4dd
-0f77fd77f
-077fddd5c
-1fd7fffdf
+0f77dd7ff
+07ff5dd5c
+17d7fffdf
 0dffdffff
 07fd7f533
 0ff7ffdd5
@@ -10943,13 +10943,13 @@
 0ddd73cff
 0cf7f7fff
 1d7fdff7f
-2000001e5
-20100589a
-202005760
-2030057b6
+20000161f
+2010047ce
+20200469e
+2030057a5
 204000000
 205000000
-3f0000002
+3f0000101
 0ffffffff
 0ffffffff
 0ffffffff
diff -ruN -U0 a/tests/cases/c160/random_2.out.hex b/tests/cases/c160/random_2.out.hex
--- a/tests/cases/c160/random_2.out.hex
+++ b/tests/cases/c160/random_2.out.hex
@@ -338,13 +338,13 @@
 000000000
 000000000
 100000000
-200000000
+200000179
 201000000
 202000000
 203000000
 204000000
 205000000
-3f0000102
+3f0000101
 000000000
 000000000
 000000000
@@ -3726,13 +3726,13 @@
 000000000
 000000000
 100000000
-200002940
+200001608
 201000000
 202000000
 203000001
 204000001
 205000000
-3f0000003
+3f0000101
 0ffffffff
 0ffffffff
 0ffffffff
@@ -8122,7 +8122,7 @@
 200000000
 201000000
 202000000
-3f0000102
+3f0000101
 000000000
 000000000
 000000000
diff -ruN -U0 a/tests/cases/c160/stop_rule.out.hex b/tests/cases/c160/stop_rule.out.hex
--- a/tests/cases/c160/stop_rule.out.hex
+++ b/tests/cases/c160/stop_rule.out.hex
@@ -1657,6 +1657,8 @@
 000000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
@@ -1665,11 +1667,9 @@
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 000000000
 000000000
 100000000
@@ -1677,6 +1677,8 @@
 000000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
@@ -1685,11 +1687,9 @@
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 000000000
 000000000
 100000000
@@ -1697,6 +1697,8 @@
 000000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
@@ -1705,11 +1707,9 @@
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 000000000
 000000000
 100000000
@@ -1717,6 +1717,8 @@
 000000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
@@ -1725,11 +1727,9 @@
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 000000000
 000000000
 100000000
@@ -1737,6 +1737,8 @@
 000000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
@@ -1745,11 +1747,9 @@
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 000000000
 000000000
 100000000
@@ -1933,9 +1933,9 @@
 000000000
 000000000
 100000000
-200000000
+2000001e0
 201000000
-3f0000105
+3f0000101
 0589888ac
 09ad78487
 0d3a3be45
diff -ruN -U0 a/tests/cases/c96/directed.out.hex b/tests/cases/c96/directed.out.hex
--- a/tests/cases/c96/directed.out.hex
+++ b/tests/cases/c96/directed.out.hex
@@ -3422,7 +3422,7 @@
 000000000
 000000000
 000000000
-000030000
+0003f0000
 1ffff8000
 006000000
 000000000
@@ -3434,7 +3434,7 @@
 000000000
 000000000
 000000000
-000060000
+0007e0000
 10000c000
 00c000000
 000000000
@@ -3446,7 +3446,7 @@
 000000000
 000000000
 000000000
-0000c0000
+000fc0000
 100006000
 018000000
 000000000
@@ -3458,7 +3458,7 @@
 000000000
 000000000
 000000000
-000180000
+001f80000
 100003000
 030000000
 000000000
@@ -3482,7 +3482,7 @@
 000000000
 000000000
 000000000
-006000000
+007e00000
 100000000
 000000000
 000000000
@@ -3494,7 +3494,7 @@
 000000000
 000000000
 000000000
-00c000000
+00fc00000
 100000000
 000000000
 000000000
@@ -3506,7 +3506,7 @@
 000000000
 000000000
 000000000
-018000000
+01f800000
 100000000
 000000000
 000000000
@@ -3518,7 +3518,7 @@
 000000000
 000000000
 000000000
-030000000
+03f000000
 100000000
 000000000
 000000000
@@ -3604,23 +3604,23 @@
 000000000
 000000000
 100000018
-2000001f4
-201000000
-2020001f4
-203000000
-2040001f4
+200000223
+201000002
+20200021f
+203000002
+20400021c
 205000000
-2060001f4
+20600021c
 207000000
-2080001f4
-209000000
-20a0001f4
-20b000000
-20c0001f4
+20800021a
+209000002
+20a000216
+20b000002
+20c000214
 20d000000
-20e0001f4
+20e000214
 20f000000
-3f0000107
+3f0000104
 000000020
 000000000
 000000000
diff -ruN -U0 a/tests/cases/c96/random_1.out.hex b/tests/cases/c96/random_1.out.hex
--- a/tests/cases/c96/random_1.out.hex
+++ b/tests/cases/c96/random_1.out.hex
@@ -2356,7 +2356,7 @@
 20b002e80
 20c001740
 20d000000
-3f0000001
+3f0000101
 05d555557
 0555d555d
 07d757f55
@@ -5921,13 +5921,13 @@
 000000000
 000000000
 100000000
-200000c00
+200000b38
 201000900
 202000000
 203000000
 204000900
 205000000
-3f0000002
+3f0000101
 0ffffffff
 0ffffffff
 0ffffffff
diff -ruN -U0 a/tests/cases/c96/random_2.out.hex b/tests/cases/c96/random_2.out.hex
--- a/tests/cases/c96/random_2.out.hex
+++ b/tests/cases/c96/random_2.out.hex
@@ -1528,13 +1528,13 @@
 0ffffffff
 0ffffffff
 1ffffffff
-200000000
-201002880
+200000016
+2010025ef
 202000000
 203004f80
 204000000
 205000000
-3f0000003
+3f0000101
 000000000
 000000000
 000000000
@@ -3168,13 +3168,13 @@
 0fffff6b7
 0fff7f6ff
 1dfffdefd
-200000cc7
-201000000
+2000002b1
+201000003
 202002880
-20300477c
-204000063
+203003d61
+204000061
 205000000
-3f0000003
+3f0000101
 000000000
 000000000
 000000000
@@ -5118,13 +5118,13 @@
 0ffffffff
 0ffffffff
 1ffffffff
-200000d80
-2010006c0
-2020006c0
+2000000e1
+201000070
+20200006d
 203001b00
 204000000
 205000000
-3f0000004
+3f0000101
 054115140
 014545415
 011440514
diff -ruN -U0 a/tests/cases/c96/stop_rule.out.hex b/tests/cases/c96/stop_rule.out.hex
--- a/tests/cases/c96/stop_rule.out.hex
+++ b/tests/cases/c96/stop_rule.out.hex
@@ -999,63 +999,63 @@
 100000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 100000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 100000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 100000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 100000000
 000000000
 000000000
+0fffffff8
+01fffffff
 000000000
 000000000
 000000000
 000000000
-000000000
-000000000
-000000000
-000000000
-000000000
+080000000
+0ffffffff
+00000001f
 100000000
 000000000
 000000000
@@ -1165,9 +1165,9 @@
 000000000
 000000000
 100000000
-200000000
+2000001e0
 201000000
-3f0000105
+3f0000101
 09c160963
 08395f3da
 0fbf7b67c
