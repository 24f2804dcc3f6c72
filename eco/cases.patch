--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -35,9 +35,10 @@
                costs, the abandoned slots and the chosen pair
 =============  ===============================================================
 
-A result is correct when ``(result & mask) == (expected & mask)``. The mask is
-all ones, except for a block with the error flag, whose pair and cost are not
-specified (mask ``000000000010ffff``, id and err only).
+A result is correct when ``(result & mask) == (expected & mask)``, and the mask
+is all ones. A block with the error flag reports pair 0 and the cost 2^43 - 1,
+so its expected result is ``fffffffffff0`` followed by the four digits of its
+id.
 
 The barriers split a case in two parts. In ``reload`` the band-1 table is
 rewritten between them. In ``core_reset`` the core is reset during the first
@@ -62,8 +63,9 @@
 backpressure  twelve 8x8 blocks and four others
 tlast         early tlast in the reference and the source part, late tlast,
               each followed by a normal block
-stream        mixed sizes with unused bits filled, and blocks n, n+2 and n+4
-              through one buffer with complemented pixels
+stream        mixed sizes with unused bits filled, blocks n, n+2 and n+4
+              through one buffer with complemented pixels, then two early
+              tlast and one late tlast, each followed by a normal block
 extremes      exact prediction, zero variance, extreme variance, lambda 0 and
               2^24-1 with a saturated cost, qlog 0 and 2047, knot boundaries,
               rate and distortion clamps
--- a/tests/cases/stream/desc.hex
+++ b/tests/cases/stream/desc.hex
@@ -16,3 +16,9 @@
 0001ec2db696f100
 0006bb6fded8a156
 001c539f9cfde9bd
+00005a9145956d68
+0002b267bfb274e8
+000005a76b96750b
+00000373052ac35a
+00016d752d807d17
+00057e61f7b1d527
--- a/tests/cases/stream/expect.hex
+++ b/tests/cases/stream/expect.hex
@@ -16,3 +16,9 @@
 ffffffffffffffff000000000007f100
 ffffffffffffffff00000027f820a156
 ffffffffffffffff000000c1dc42e9bd
+fffffffffffffffffffffffffff06d68
+ffffffffffffffff00000007fa0074e8
+fffffffffffffffffffffffffff0750b
+ffffffffffffffff000000a48947c35a
+fffffffffffffffffffffffffff07d17
+ffffffffffffffff000000221783d527
--- a/tests/cases/stream/meta.hex
+++ b/tests/cases/stream/meta.hex
@@ -1,4 +1,4 @@
-00000012
-000009b0
+00000018
+00000bf6
 ffffffff
 ffffffff
--- a/tests/cases/stream/stream.hex
+++ b/tests/cases/stream/stream.hex
@@ -2478,3 +2478,585 @@
 05dc351eb71f6fa16ce46ea70b67ecec6
 0f6ed5ae4c30c1f204b0542dd42c476a0
 17de4e63016383a3e4263c68e569bf6db
+0bc5b120321165397984e9fcab09b8ea9
+03c07a90af68989de18aa93bfa7984dc0
+0ac67d9b69de37fa149bb09d36eface62
+010dd6dbc66958319479a34a022a775a0
+08d76a28a66a8a6aa9b8f17dcefd9ddea
+1de3c737d1279789265f5c486df86b168
+0c38f282b6b1fb266f84db5554fe27844
+0b087de76bd805351639cad42d52665e7
+0292248a238862f4f74d964685dd84a51
+04c68f3b4d4974898b78fabf289124895
+04189677aef03aae5c809b9569062ec62
+0927c9c56656950510398bb42148661d8
+0c7364e3394f4475415a58269dd17be1b
+019a045e31448ab5c9aa742160b5304cf
+00086659a6ae4a5e3d7cdb556d143307e
+0f06f9975dd524ad07390c24354d649d1
+00f46137549645d188645a26cdcb765de
+0fbef67b404f0f5af39e3874f4d13ad01
+0e680a40a02c89e6337c9a85b51d36895
+0fe63d785553a471043a4c34354e635c2
+0fc5898c6bdcf721c36fdc66d9b46c5aa
+0e4a6b0fdf10f273bba3d88b58f54753c
+0957ca269aa9c9761f7899e5992d3b8b2
+03d5914f4e92143cfc394d14254b5f1b8
+0e969dde82e388b2147e9da715ae6497b
+054ac94059033fe12f3e6d11551d5257c
+084792119427b92a1175d9d5e531420c4
+0374d12846d0d408fa3bcd842d415ddb0
+01e7e2319beb29fa518bdf47299f5c947
+0e49f692a1d8f3700770e0d751385d1b8
+04972a018ba608be0a7399d5bd41438e9
+06142d08404f33bcea3a8df44d405c9a4
+00190683b3b16b6a9695e0f7499154d0d
+0b8c320b08dd0ea59f6a02731963695f0
+07a6e9e38563d855ef715a05ed534a0fd
+043384dd390e0378dd388e0449415a189
+0729eed2ca386ccedea023277d864ccd5
+08f6af55ab4e0fc1187f286dc17d75a2f
+07b6a1cd7d2277dde16f19f5e15b4b514
+09c2c0b8304c8354d83a0ee4693b5857e
+034b232be3befe2f23ace4c78d7b448a8
+0079854f49275e528c83e05ec59e7f268
+04f7920889e518be157d1d97059a60564
+0f03d5004210c43d154a12d5357965dbc
+06ea3aebd0f9ed46f5a72407c59b528f0
+0254ad2d207e27829722274651827823a
+0eb86a3996a819aa508ce18809e26fdb3
+0db4d93e519515455857d69645af741ee
+0a096eacbff4cc2ec7a1244805c05dd39
+0ca1c9b0cc8b40ee945a220455736ea10
+02d9426aa3ab5a7e869be5891625861fb
+01360588629916419b66dab711e483229
+0858aa73ae6ffb3e9b9aa4082ddd6b17d
+00f2d50cf34587e5f76236fbc55a689de
+0369f6a7b22eab4abeabe97a1a7496645
+0ba721cf75dd176ddd77de37fa1f91262
+0697ca2c9d2aca42789463687dff78dcd
+09f1ec53b5b295f0bf0d6ab4093a5f9b7
+0f2ae6dabd71cc0ef7bb2cfb16aeaa68b
+0288221084e158521d8721e8fa5b9fea3
+0916edf289e56936418fa328a62685e06
+0ff9457fde55a99a21b2ba80f52857d8d
+019bcf15cb34cd172bc7711c1af8bb6de
+03f9465896653962579625f9de9aaded6
+02f625bd772008461b892328da3e91652
+0a73cd27c712af9eb949f5c765114f167
+0e1fa16461e7c4287a64b0212d1cc5584
+00d0b18f38cd690e0292aad5c7197f9d2
+06dbe69a6b58ec58405670d4dd9313117
+081bb61e8fa1f3a2f6e11760361e6f1cd
+055fd1e28aa6476726636da0ad9c5ed9e
+07cff38f92ce7e8ee311bb94c4d92e1c4
+079c82d908d6889462536e51a451a7912
+0e2041e469675ca91ee67da41fa191ddf
+0f1e60a126e3c524af621d5f8a9bef18e
+0e4f41cf1c8e30ceded1db1588989c9ab
+0c5bf0d836d3e25100506f0fbb8f3e4ed
+0964f6a95cede2705c2b796834643c608
+0a5cb35f5362b4a32a20c59e6bdbe298b
+058dd38da14eb20f08928a94ed16bf596
+0f1c385723113fcd9d8e1acdfd0dc8cd8
+04a911ae75f38ab5ecf1272b7f664aa16
+0d9b75dd30a0a56212df975d5ddb6b598
+0d8d68ce498e77cff0d1ed549696b1998
+02dc0ad66c4f0f4b880c590bb34cc7cce
+016db0737bf9a97b4675bbefa127dd230
+079e8d2077636da412a1e861741e76dc8
+01512dd1e05300136cd51d581fda595bc
+011d38d7f4d2a84ef88fd8505311030ff
+0febef709036df795273c2ad0de822220
+0061e6e3a7e6bf276525c9e4196189a13
+0255151502d5fbd6df599f9b351df61ef
+0f1ebe9ad5d63593761321538714d2951
+09e703ec757156b4396f516b6066b462b
+0ce599a72ee9862a81695ce8062677651
+07d92eda3399915af3dd369f17a0ee231
+071f791cfe59fd96ff1829d7dc190b994
+17a468e855ad6d6f9ceca828b6e61962c
+088695f38ee92a1a829fe699aa6696256
+00f7819254d1737c9d1781d1a0b540154
+04ab9730df7cde475dc7ef6af28d9521d
+0542261cccedd669213b6caeea089469d
+09e6c9db87e599725794e5a96e579825b
+0a178daf60555484ec2e088321014c56f
+065a5ad8c6b58cab08b7ebaa266d8fe1b
+09c377f225ba1d0ef0fffa0831d685e5a
+0cd6edd87ee1b89e318da3c922549665e
+01a7a1cf6958b58549489044a14d5c192
+01490681ad2ebb6abba567f9924289e0b
+0fcb0d4fe8a96fa19eb4a32e219375a08
+0b86e9c5765ea7ea0786a218da4896266
+0d97d1da72dbe6b18d6197361593669ad
+0e07d62594a879f66496e428ca2083e07
+0221bfa2c5fc69f15180a7bab56465dc8
+01e72dc36ddb3721de7ca0a8823a94670
+073801f27c1f67b5f07b1e8775d7745cb
+0a76adcd7ce1b842128360d836057f5f6
+0d67bf157e2b2de4bffb179a852f5597b
+03873db066181655b7749f485e3392e74
+07f80e0c85e228ca4193a5893a21801ec
+04654576649b16ddc0715d2761e57c1ef
+081a0d369324497a650582f0310245935
+01b749a15d93e589946d1dd7fa2d93e76
+05e8122690a5d9fe99abed0a866b8e60b
+0944191d4d54856d7061d976bdc3735e8
+0a920f93c5c7ac962e0c9ca014bb348ec
+04778197531044d96465dc87ae1d9427e
+09f85a3799693b1ae8c5341bf6ad9ba27
+0922c0c1348dd3dd164f55b5f99d6fdea
+03adac1ee280c032350f72bcac8d24cac
+086779894c8d03f9395d5a777e1c93a7f
+08c8564ea3ac7c0f3ade7b7d6ef8a7e3f
+0a5180621b069288c83e928545826bdd8
+0bfadf94e3d4a4702347645e405416c63
+07479d924d4df44946605b37761893289
+0df84e47a26c2c1f33defb2d2b01a8247
+034290b7304d53c90d4a1525e5976b9d4
+0e5535a07b93c53829fbae7a707b23c99
+02c7d19b4f0e745d4f5f9b77a61e9468c
+06a81a479fac1bef39ddfb6d4af8a9652
+0353b10045931521595c185655a76f5d2
+0f863fcdf3ebc18e95242ce438ab2f8d2
+0397cd99514f248957629c17ce2695691
+04e802409febabf339dd7b6d82feaa64b
+0dc4c9495c99a6599e68dad6bdb7705c8
+0939b5b6c273b8f57dd5773508cd3c118
+0267fdaa52cf34b95a65dc37de2497697
+0b07f23d9e6c2bdf38dcbb3d6707abe5c
+0f85d5a0725ee7b9e4789dc771cf71db6
+03c21894aa23c2dfa708c8e464fc48147
+046831af54d024c96a691cf7fa2899294
+0167ee35a0ab7bc735dd3aed7301aae5e
+064709e68aa578fa2c886037d5df731bf
+0ece496a737c441644d13e0ee51b53d8b
+0a582dbb589104ed6d699d57ee3599696
+03e7ce359c2b2bcb2bdd7b4d7f0fad25f
+07780a429deb7a6a7596e33855f8761ac
+0800b23135ef00f65694040d2d48615c2
+0e983dba5c11d5317c6add882a369b298
+0917be2b9b2b2bbf2fdb3b0d6f09ade63
+0f091a8cb631bb96bba3a648ce0275db0
+090bc7251cbd52a514830cc80d6f6e5fa
+076869c15c91d54d7c6b9df81a429b29d
+03b7aa239baaeb9f37dc3b0d830eaea6c
+086a1ed8c9f7ad0b09b2e8e95a1b7859e
+0dab4e19b56398a095a24e27199a79a3d
+00b831b25a9165116b671c97d21c90a71
+0e67ca2d9bea7b9b17d578cd32f2a8656
+01198e9ab5b07b7abea2e648de06799be
+0d2399c6a4b4b87fd8e23fbad9b179a27
+0e27d9a3561094a957601ab755f48764d
+08f81e3099a9cb4f07d0377c92daa3241
+0988de579f69da166793e3686dfe7a1cc
+0d60d3e7344667d25118991c25d07b215
+0ca7a598524fe4b1475d5946d5d37ee1b
+0ea852449c69ab4af8c9349bf6bd9ca2d
+0d083e18866328a61e8460c7e1f777de3
+0af0fbfcc5ced52218aeb3bb31eb7d603
+0347358a4f8f84693c56d7a651b875dfb
+0b88824a9b291afee2c3b31bb6999620e
+091785db71db4725cf73dd5775ea7b9f9
+043eea318b98f0f6f6b30a2f6e067e9f3
+0296dd744bcf0429285115c5fd966c1d2
+0a389e549c28dacadabb30eb2a8e90a01
+0bf6e99a5dd505c17f69dab711d47da09
+065855c24013211d78e1bb3d8a24819db
+0b66a960498e03ed0c4a94356d6f639ae
+0e88ea589d289a82bab7aefaba70899f1
+0c364d5446cdf42528565806b1d47d621
+0f32059180ebf129717a19b4563b7edca
+08db831c3fdc64dd0f1dab9f0e6078223
+07dcc8dd8f5c319c1d9be85c56dc7b1cb
+09609ba09f9f2bdfe11f261ead5ea0dea
+081da65fbb220523aba29ea1fca18421d
+0a1beedac3198a19db9b62dd1e1e99a07
+0c2242a2e1235f238b20f11ff29eb0dd4
+0d9e31dfe91ff7df5560c6219720f6a17
+05d854d9c05c6edd5b5d9a5d8d5e03de7
+0d1bcd5946571dd60418715a175c8b1e9
+08e7a1a872aa4bea3867616335a1bedf1
+0d9c66dd0e5e88df8760ab627a243fe4c
+0a926a545e55c5175497fd99d019959af
+099c041859133b12cbd6ca5921dbac1e3
+086c1e2cf4b139f01aabc4e7dca437205
+0ed93adb731d2cdfbc2133e3d4a78f298
+0a4d24cec54f7a1120536254a595f5586
+055b76162951378f1d92a495b3d9a89cf
+0d712df35eb75077c1f13deb0e26759fe
+0f97631a781c2d9fc5a2f42638a99bedc
+06c77bc7acc809490e0c518f29d278543
+165b6dd71ad0620e3b524215e3595adbf
+02c91ea8c3373c1e968e1c158cee21c1a
+04d2fcb0290891f86c170412b10d5d9da
+0941604c0cc170cc4919c78224a62f4cc
+03d36e0c6194f2ca4f08d102dca522877
+097932a5c1f65bf2998b5c4584f923422
+0463fce1338c52d097204753492e641e8
+067204650fc200dc5d1f8952bcd53cd0e
+0a2e647af520f35543349b8170da304a2
+07c92eb1bef59bc68d8b5c2570fa2502b
+0a44f51f42cf2370ca2f0963c94a689fd
+0d1290741381f1347024cb937d084a953
+08abef2e4e4a74264e96d702e9243d4c7
+002986a9beb48baa8488dbc570fd26033
+0795cd5a5212e440f837cc9455656d208
+0ff304961582d15c792b8df4293b58195
+05a59c6918b562a4346f302aa9594a8f7
+043982a7bd342b8a7987dbe558fe2583f
+0046c99a5fd6451920444ee4e98374615
+00b384ab1ac2f19497310fb4c16c675d2
+05ae5bf6aa529534a70d10085d9058523
+0b39beb1ba735b6a77859bc548fa27445
+0ba7c9d06f1965dd5a4f512571a877a25
+033434be1e4301b8af3dd205799775a10
+0df4e934896fd20d533c3a0c99db6554d
+0c79aab3b972bb426f855b6580fb28c4a
+0b38e20578dd06a1825a94360dc67ee32
+04c49cd523c411fcbf4014a63dcb82e53
+0d76a6194afd3a9e83dd6c662a1973572
+0829faa5b8719ae665819b5574fe2844f
+08399645891fe789bb6416d6a5de84643
+098528ef2583d20cd7459656c5ff90e93
+0fea022784249bcc4b3b604bde527eda0
+0e8a1ab5b8f10ab661831ae561032b458
+08dabe7995a37849e86f59e711f68a251
+0765b50229046258ee4ed8977a2ea02d0
+0f8054166ac00c705eb951fe1a8f8b5cb
+0d6a3abbbeb20b326f869be585002d858
+0829a23e896077a1c86b187709f08a255
+0d85ad1931c762d0f94d57d6e2038f27f
+0668274070e1b37a37f122e66a61849bd
+06fa72d1c1f3fb968a8bdd25dd182ec5a
+0c3845ff7a5d4705ab645796d1ef89e52
+07a5b52e3a49e34d014e969661d47ee2e
+0319a76a8a1a48f3706b7fa9ae2f7c1ae
+091a8ee1c775cbea958e5e55f9222f460
+097739ca6d99d6718c5e5706b9e489a6b
+03e5a136414d33b1164e1535e5996ede1
+02541b7f84ee4bc139a4300c320073d95
+041ac2f6cd378c66b3935e36292932461
+01b6297f5e1765d9735a55f699e08a66d
+06d5a54648904459264cd4a56d6b5fd95
+01db7d961bf3fd57adccaaa759d76b187
+076aef01d1f8fca2c8975f7649313145d
+06e4f9455294852d525414f661e28ba70
+08b5a556511304cd324bd3c4b9324c541
+09da69214e36c3eefad5a4899da663d76
+090b170ed93aecf2df9de056813533065
+0343d5024391e4892f4f545631dc8aa76
+0a75b1625a16a5494c4dd1f45d10424ee
+0e01066ca5db7e3c8514fd776d765d168
+0adb4722ddfbfd6aeca0a196b13b3486b
+0622b8bf344ef3f11748d38641dd8c27c
+01b5b57460d8b5d5564e5193e8d92e8a3
+0581221c8f6414b22030e6e0994353958
+08db5f30e1bdcdc70ca46256d5493586f
+09c1908028cbc350f243927605d18c289
+08f5a98968dba64d5f4d50e340a61b84f
+043cbdcabc8b1c3767a4f58fb1174c94f
+073b3f2fe3fe4dd717ad24e7c5884a0c1
+0151d4942a4ba354e93f1105b9c287e79
+0b95b97e63dab5ed544a101364b72245f
+0a60998a31a38de97818bd6a3d3e54160
+013b1f24df7d8dfb33b5e7a899d35b91e
+08b2289d2b0bf338dc3a8fa565b185e6b
+0385d97d6298658545490fe358b72487f
+0ccbcc161348431e75702f5cdd735bd78
+09cb031edf3dbe473bbeaa795e0b70d73
+073258a22acb9318cf378e8539a882a63
+04c5e97d5b96152d32448f536cc328883
+09f8169706489874806b04fda19b6658b
+0c6af31bdf7dde6f5ac5ed7a4a48839cd
+035288a42d0b6310c6334d64d9917f252
+0d4631705814c4b917410ed378c42bc9b
+0bac89b0ad01476259fd0bb3d1c86e99d
+028abf0bdc7dae8b68cdafeb2e8f97a24
+0742c8b62c8b72d4be2e0c34a98b7a652
+08a6557351d2b46d0d3d8e9380cf2f0b0
+07fef1e87a53ae2f266a0d5f15f9755a9
+0eea9709db3d7e977cd4f2cc06d7a9e7f
+0bd30cbe2e4b72dcaf2ccb041d7775e43
+08f6756b4f90c444fb3c8e7378d3338bc
+04bc506a763eef354f6e67f042257ddcc
+02ba7b01dbbd4edf96dc752ccb13be2d5
+06e334c82e8b02bca927c9a4056a73a3d
+0756895c4a0ee390e03a4de384d2364d3
+003c1a578a61d4b571b455c79659851dc
+052a46f8d93cff03ace4781daf58d0f2b
+0c6350ce304b42b0a3230813a1526ea2c
+0566856a458d1354d5354d6388dc3acee
+0a015a8e93c0c70c7a9bf83cde888f9fa
+0739fad2ca780dbb61d6b50cfb33c9710
+0dc4a519421003dcea364c94756f72a23
+01768d684acf43d50141d0f4651949d2d
+0256de067b7925923f241385c25e889e7
+0139a6abba731c9f1fc971cc4f0bc1f03
+0ef5ad6553d4c501324991655d967621f
+09069d734e90a479274f1435415d5ad7b
+09d652af197191cbd8f1bcda0e3c819e0
+0fd9467facedeb86e2b82ddbb2e7ba6ec
+0216c9af6898e611765915d615be7ba1b
+02069979549234f94f58971619a56bdc1
+056dd9d1d3d76f66eba6ad7eea1a7b5cb
+0508be529ca90a3e9eaa6adb0ac7b1ad9
+00f805f2789da741be6dda7701e07e21b
+04066d7d5a94658179645a56f1db7c207
+053d71fc04088132a8dfab1f19f9769bf
+0b18762989a3c9225e9c282a369babac5
+0fe8fa358b62384e077c9ef7da0082e13
+07f6698b5d5685fdab711dc7ce178b64b
+08ff183aa155fbefb4d902ed5dcf701ac
+0e1822007e1eb81a1b8be4b98e7ea62a9
+0aaa227b9d66595e4b8fe348b21f85a0f
+0b364d976298769dc879a078ca4f9c692
+0db028845fb413c8a2181f0f6db06a1a0
+06c7d1ce6d99d6d1d67f2188f6549fa97
+0aab2ec6ad6b0a8e9aa228097e458ae0e
+0166599b665a2729f18523d9a288afee1
+0fc5c1f05a2669cf042c6f13198862991
+068761aa5d9435c1986e9e58323199e83
+0bec730bc0af3bb2deb56c9a626b8ee0b
+033641a66c9c27d21590e6ea6ecdbcf23
+0994097fb1bcf9cd8f2dfd86b5655c57f
+0f482ddf7119e6d5de7e61b8d6519b28d
+098c7b07c16f1b8ed5b0ab9a5e7293e2e
+0e26e1c774dd880a2a95680aa6d4beb21
+0278dfda758c8ed3f2bfdaec19a56b5bc
+0ed8de26825f282e168d24696270a1a9a
+055c870ebf6ebb66c3ae6a6a467d97a48
+094785e77ade885a3c98e8bad2e1c3330
+08fb292196bf36e27973222891db785df
+0009aa6495e4294a619a2739fa7fa4696
+093c7f0bbfae9b5eb9abaa1a567e9e673
+0f68220c8220089e539c69bb0ee7c2735
+07fc646da7feaf560dfd58778a1684a0a
+0dfa529ba7aa2a72a1a8aacaa2a4aa2b0
+074c6f0abeeddb22b7a9e89a3286a569a
+0428ce2d886168d65d9fea8b2eedc5b40
+09baa4b18a867470882e62db0a5592a45
+03eb1edeb8ef4bbaecb6ed9b32bfae6af
+0abc8f14bfed5b1ea9a4681a169babab7
+0f296e4a8ee2c93672a5ab1b6afdc934c
+02f6afdd5c8601b3bf777009468ca0274
+08cbe71ccc751cfb26c4304bbed5b3eb7
+022cbb17be6dbb0e9ea0e6ca5ea2afae0
+05da366e95a4397281a8ebfb7f06c8b4b
+035ea4f477fa6b15268b15f1e6d2ace9b
+056ac0ef2072e66db9a9d7a15c5f09556
+0812894f95d0ea0ff3d694daaa1e6ea4b
+0fd5f89519599f57dcd659968893e311b
+080996870a45d2c3be8776498ecde3cff
+06692dae1a70fc6b1127dee2541cd2140
+055305510f5243d44d18d5dbc6e107268
+03d6b8d94cdc165b8b1ae719e758c614e
+04ca16c793869285e60ae70cb79221d22
+0aea07ed7331366f2ce711e32c1dc8158
+089686d6d89408d62c993d9c77e4da250
+05179a9f8bdf186328dcd51cff1b83db0
+050dac47d385c386ad89fb0e0051d1160
+05691a6e286fc0acca6828618cdc81d58
+0a5a5297d2d4ea187f9d0561d361c3a4f
+005b72629864ea6527e30ede705c6cdb0
+000f198958c62a87554c684fe69349175
+002975ac872b45ebba65272186dac096d
+02deb25ae958fd1a261e7860bba5e2a66
+04df35e3ac68796772a6ed23fc60e9617
+0d0f920969861fc7604cde92649815d99
+00ab3baf112e586aab2765e16c5bdad67
+05e04f598adba35d8d5dd9a238e722268
+02e454a7a4ab56ab51e5ea267722e89f2
+0e51ab49ec0a1e896c0dd852f2d90a1ca
+0dad2130d82d0d6d4a26dd219d5d0757c
+079e8e5b2f57a91d936045e26aa39fa89
+0de0302275e40b25dd22c6a13a1c629e1
+0451514b9349d98bb90fed528417619d1
+0b6d7bafcbf1d3f0b12a9026a3dfb7591
+03d9221946d8d91beddc78e07ca62fe9b
+04db2e1f30de9d5fe3dd719ed39c381bf
+01d5becef24d7d8e044fa1544c15d3192
+052cd5f243b47d71576a8665695bda188
+04d777580f18441be1dcf0e113e693aa4
+0d173619ca5a299ad29a21d8a0d96dd85
+0b15371146d03a116a908c52a5555b17a
+09ae10f1d373fa32f52c80a8a8de53599
+0cd55357b614b719895e0b61e027bb2a8
+03d5ff54e556ceda83568d568f16cc98c
+06d556d30d51e5d15411ff14305453931
+036c97b46bf5e0b45eed1ca88ddebc19e
+02533694b5d5c615375c38a215a6752a9
+08cfcad30fd2c193df525dd42f94cb955
+08153255a1947d122254fd172294ed108
+077105f5c8b630b5c62e4ca90d23135a4
+038f04d3dfd67418889e2b60cc26a22cb
+0b0fb0ceb88de38fb2d139cdf94feb50f
+03568dd5c354ac977395ef104f1163117
+0fb01cf67337bc7653ef6e29d2e3aedbf
+0b0e7790c5d41cd8645c6e21d327622c5
+000db8ca490af548ef8a6c4d6c4bd40ed
+00d63b18f757f79821557d515011ddd0c
+0db0f8f7633b17b4c730982befa3425ba
+090d1c0fe3114e976b997621e8e5f42ba
+008a2f070e86f04505086f88f40b564a2
+09d83d5a9619521a34934393654ffb8c7
+027097b75dfc6db826b1936c91e651a08
+07ccc90f24d31154afdbea619be7f3abc
+02cc40c90e079606dd49d409b70b724cb
+0b16795829599dd7fd146352b9cf84ccd
+02b102f865fa5f7bc7b3d1f031e93f258
+048cb34eed4ffa53ead969214be4326cf
+090c4a0a2c88830937c922492e4e938a8
+0159e756b056ba150f139f936c0dce0de
+0fb0db386239f57a3d364831486b0c250
+0cce02ce660d14120b5a4e60fae62ba94
+0c8aeb4b3ac8e3c747495f4d5e4c1a8b5
+03d8f457b31671d3561282d2690fc28d7
+032eec77b73b267ab9f71334fdaff2ab4
+0ccb0a8d2d0d455359d8f31f0de527e8d
+018d388ca6897b8906ca5acbedcaa30a7
+0ad6595588125ed270127e521a50ff4e0
+05ad4f76667a39baef756136ceb17ab0d
+024d6d4b1f4b7413c7d6639e7de3c3694
+0c0bac4c028bfa49c0cb57cba10c01cc5
+0358a0d39353ea9065916e10274c0d0ea
+043113356b3b06fa99373a76a77305b2f
+0c4c3d0a5c0c7b504596075c29a499e7f
+0e8bf98d9e8cda8d0ed0460c758bdd8b0
+0a56569559cfec8ef80f22cec04f21cfb
+07f1dd743b39cebae3b9fa388ab953748
+07c9fb0925cb8b0cd0d4005d63a1d9680
+08cc748e484eb3ce9f4ba9cd0dcdf58a7
+05d7d7d2cb1017cdcd8e160ffc4ff94c4
+082e1634ef7b72fbb77a7f3a46f651b82
+0c8a4608dccae04f84d52e5b8620b4276
+0f0dfe0efb4f26cedc4dfe8c3b4d25cb8
+0c573813700e310b35cdbcce018d1fcdc
+0a29ceb0fef649f5d4f580b47271d1b44
+0010d1d0139047924e56fedc19227b267
+0fd38f92ac93c7121412e8d1d711f290b
+0fd6a092ce4fa64faed39a1291516450a
+0fa910abe37000b252ef597129b09aaed
+0c55bb13ee9368957f982b5c1ea149637
+099650985059b7597455cb55b395f6d72
+0a185d1452d04411b612cf12d05749548
+09e601a9726c2fe9d3ee38acb8abf12db
+05d74e5a2f18ed589e1c791d5e2328e39
+0c1bf1dbab1f799d2d5ade9d8bdbf0191
+0a9828d688d6cd953254e51728d8e7585
+0fa23722952594a7a92a8a67cba99f2b3
+029ddbdc371e24db1cdd9aa08d626120c
+095d1ba112210960dda0b09d921e7a5fd
+01d93097295594558b5638dad79b1f9dd
+0a62256038a168e276e49de4aee6b3a6d
+0862ae20b65e1a21461c362070218c21d
+0f6196a84b25106692e433a464a42ce1b
+0096e8983858171a40dddc1d60e0d85fa
+0de043a0ad5c41a09060c921282435e74
+0726836637e41e6352a2d262d3e0f29ff
+0364d3e6b06a04ea72aab2e8fea85ce57
+0a9abe59191cb4dcb19bcf6093221a620
+0a9b4adb5a5ac8da19dcfc9b62a055e1a
+002a802ab3ea08e8e4653e656261cd1ea
+0f6b33ecc470d3f08e2e63eed5abe32b8
+08595ad8111a6d9d501f54a385a59828d
+075bdbd95714fb1521991b5bfa1cd8609
+0c2ca6ee97ad4c69316920e3f422e65a5
+08ade93038f191b0d6325bb2fef095729
+0d9b161a171e9360d260ba25ffa73be99
+0c9fe95fb99d9c9b22a0a52179612622f
+046e2aeda5ae4ca768661da31ae284230
+0d6c84eff17175323b352e70f5f124ad9
+08ddeadd8d5fbaa1bea228a561a6b2eb3
+08a434e12761fde2baa3cce315a475a64
+006c216c422acc2896a7cf6a3765f3243
+01ece16f8f32996fe5f019aed16f032f3
+1ba0625f541e14a1efe3ee25ea28912b0
+05b2488e24c8c240932488e22c8c23094
+0fd5a4d1ff047924b5729dffa2bd2388e
+09624c922489423c902589124c9324894
+0eec904b6950128979ce960eeebe24c92
+0fa2548e2548e24891244932409022093
+0ad28a8a45a0fd033911ece9b2be23893
+03b2449124c8e23c8e23c8f2489123492
+03e1d85de180c8c8c8e78e60d2bc25091
+0402488e24c902408b24c91254902308c
+0e4bf936be8655f03f1ade6ef2bb2508f
+0e22349223c8e250912509023c9023892
+0e7becff061458b09e4a16c792bc2448b
+074234902389024c8d23c8f22c9023c93
+0c88578cfc2621d1c115ce8a42be2448f
+0382388e23c8c2308a2488e2409322c92
+0f48e21bfffe01453effe10632bc2408b
+0d3d6f51d708f24490250902408f2448b
+00c34048e6df56285c303d8c5b57d5f58
+012d6358d5c8e2349123c912408e2448a
+0de4bdc38cf253c5e319a5014b58d4f55
+01bd4f57d54902589323c902508e23090
+0f4290c4579e06309b456b709b58d5758
+0c7d6358d5c8d2408c244932389224492
+09a40f280a72120595ee31a39756d5f59
+0e4d6e228722086a1f8962388a1b25896
+038c8b50b3633e1ddd1616292f56d6755
+077d5e1e88a208822087a218921f24493
+0b99bf5ce31f2673594a7137eb5cd5b58
+06ed5e2088a1f8862187a1a8822024096
+0ce3c4554e61b76059f11d278f56d575c
+0589470917894fc909c8f3890a08e7892
+0b893d48d848f508fd48bf890548f2493
+0dc8c948a2092248ee0906893808ba092
+03c913c908c94549004900c8f6491ac8b
+09c8d1891308ff8915090448e4c91988a
+0c4968493b48f6c90b894248edc8cf890
+0d090548c74916893d08e70920891d092
+0a61a121f8e2566234e22fe1b6496fc96
+00e7ba86d95baf7fa6dff5b679ab60833
+0387b9bc5b63c72a29e2e025bf0db1a16
+14440f04fcad4e8d60e7fc6eca26ac3ac
+061809ff826018160081204819fd7f605
+0d1695fe80e0080a01812038020780e00
+04981e038060580201801ff802027fe01
+0a1b29ff7ee03829fd7fe058160380e07
+065499234811f4892148d274992149125
+0978fe759e2799de79811ff7fd2549921
+0fd481264912349121495234792649121
+0ab0867b9da799d27680e0080d2448522
+0e948d274812948d224a1204912648d28
+038aaa789be759e276812098112548d24
+045a152749129491204a52649d2849d23
+09916a739d2759ea77a1a81a2688a0e87
+0dca0d294a520495294992449d2149d22
+0244927b9da729d674a2288a0687a1e88
+0c3a312449d244892048d274892549123
+0f1cb2769e6759ce74a3687a1e88a2a8c
+05ba0d25481274892848d204992449127
+0b3426759e6709d276a2a85a2e84a1a84
+0eca2d274951e47922499264852448124
+06e7de749c67e9ee7ba2a8aa2288a2a87
+089a212347d2548d2548d264992549120
+028b22769ca779d677a1e8aa1685a1e8a
+006a252548d28489254992749d2449526
+0f7dba8aa0e8ca268aa1685a2289a1a84
+078a1928499214a126485244852148d27
+00703e89a228aa268aa2e87a2285a1e82
+0bfa292647d254852149d234992048925
+0ab37a86a3e87a168da228fa1a89a3a86
+021a1d2748d2349128495254912648925
+034f0e86a268aa2683a3682a2688a0e81
+0391ef90ab9347cf11116f523c529891a
+0d25eba3eaa02c61ed9a6c90d052e1152
+009664d3fa10cc114f92370fbdcfb390f
+06279c64f223e1a52f61675cb45d4b1a5
+049faf912653b691afd0985235131e528
+0ea790e79da921287a695527aaa907a91
+00214ad2185455d058d1651206d221931
+0de5f6e84a66dbe935e849e7d0e5a6263
+081ffd10769317d0381222932214ae91d
+08e6f02935e9baa867270629ce29b66a9
+07220b13e8d0fb920850db12a892d194a
+0624f7a67327c9e8e9a84768ec26a6681
+0f603811a61340d0305473929651ef13a
+01657127ae67b1e63329abe7652849e87
+06a28a907a928d52cf127c121e9259d41
+1528c667ee27b5e7e3e9972993e7b7681
--- a/tests/cases/stream/summary.txt
+++ b/tests/cases/stream/summary.txt
@@ -162,3 +162,57 @@
   slot 4  pair 8 (sharp, sharp)  cost 399692  abandoned at subblock 15 of 16
   h* 2  chosen pair 2  cost 397026  err 0  expect 000000c1dc42e9bd mask ffffffffffffffff
 
+block 18  id 6d68  16x16  phases (9, 5)  band 0  qlog 1162  lambda 90  table0
+  detail reference, mix source, early tlast at beat 5 of 78, beats 2480 to 2485
+  slot 0  pair 0 (regular, regular)  cost 57809  complete
+  slot 1  pair 1 (smooth, regular)  cost 97260  abandoned at subblock 2 of 4
+  slot 2  pair 2 (sharp, regular)  cost 68353  abandoned at subblock 3 of 4
+  slot 3  pair 3 (regular, smooth)  cost 130054  abandoned at subblock 0 of 4
+  slot 4  pair 6 (regular, sharp)  cost 63444  abandoned at subblock 3 of 4
+  h* 0  reported pair 0  cost all ones  err 1  expect fffffffffff06d68 mask ffffffffffffffff
+
+block 19  id 74e8  32x8  phases (11, 15)  band 1  qlog 829  lambda 690  table0
+  smooth reference, mix source, normal frame, beats 2486 to 2577
+  slot 0  pair 0 (regular, regular)  cost 16336  complete
+  slot 1  pair 1 (smooth, regular)  cost 18291  abandoned at subblock 3 of 4
+  slot 2  pair 2 (sharp, regular)  cost 18127  abandoned at subblock 3 of 4
+  slot 3  pair 3 (regular, smooth)  cost 21261  abandoned at subblock 3 of 4
+  slot 4  pair 6 (regular, sharp)  cost 18676  abandoned at subblock 3 of 4
+  h* 0  chosen pair 0  cost 16336  err 0  expect 00000007fa0074e8 mask ffffffffffffffff
+
+block 20  id 750b  32x16  phases (9, 11)  band 0  qlog 1339  lambda 5  table0
+  smooth reference, mix source, early tlast at beat 112 of 156, beats 2578 to 2690
+  slot 0  pair 0 (regular, regular)  cost 24032  complete
+  slot 1  pair 1 (smooth, regular)  cost 39263  abandoned at subblock 3 of 8
+  slot 2  pair 2 (sharp, regular)  cost 29086  abandoned at subblock 6 of 8
+  slot 3  pair 3 (regular, smooth)  cost 41391  abandoned at subblock 6 of 8
+  slot 4  pair 6 (regular, sharp)  cost 26613  abandoned at subblock 7 of 8
+  h* 0  reported pair 0  cost all ones  err 1  expect fffffffffff0750b mask ffffffffffffffff
+
+block 21  id c35a  32x32  phases (2, 5)  band 0  qlog 920  lambda 3  table0
+  smooth reference, pair7 source, normal frame, beats 2691 to 2974
+  slot 0  pair 0 (regular, regular)  cost 400325  complete
+  slot 1  pair 1 (smooth, regular)  cost 340023  complete
+  slot 2  pair 2 (sharp, regular)  cost 404731  abandoned at subblock 13 of 16
+  slot 3  pair 4 (smooth, smooth)  cost 375855  abandoned at subblock 14 of 16
+  slot 4  pair 7 (smooth, sharp)  cost 336970  complete
+  h* 1  chosen pair 7  cost 336970  err 0  expect 000000a48947c35a mask ffffffffffffffff
+
+block 22  id 7d17  8x8  phases (8, 13)  band 0  qlog 937  lambda 365  table0
+  edges reference, shift source, late tlast, 3 extra beats, beats 2975 to 3015
+  slot 0  pair 0 (regular, regular)  cost 185534  complete
+  slot 1  pair 1 (smooth, regular)  cost 187226  abandoned at subblock 0 of 1
+  slot 2  pair 2 (sharp, regular)  cost 185659  abandoned at subblock 0 of 1
+  slot 3  pair 3 (regular, smooth)  cost 190135  abandoned at subblock 0 of 1
+  slot 4  pair 6 (regular, sharp)  cost 185238  complete
+  h* 0  reported pair 0  cost all ones  err 1  expect fffffffffff07d17 mask ffffffffffffffff
+
+block 23  id d527  16x8  phases (11, 7)  band 1  qlog 783  lambda 1406  table0
+  edges reference, mix source, normal frame, beats 3016 to 3061
+  slot 0  pair 0 (regular, regular)  cost 72173  complete
+  slot 1  pair 1 (smooth, regular)  cost 79276  abandoned at subblock 1 of 2
+  slot 2  pair 2 (sharp, regular)  cost 78320  abandoned at subblock 1 of 2
+  slot 3  pair 3 (regular, smooth)  cost 69820  complete
+  slot 4  pair 6 (regular, sharp)  cost 76175  abandoned at subblock 1 of 2
+  h* 0  chosen pair 3  cost 69820  err 0  expect 000000221783d527 mask ffffffffffffffff
+
--- a/tests/cases/tlast/expect.hex
+++ b/tests/cases/tlast/expect.hex
@@ -1,14 +1,14 @@
-000000000010ffff000000014f33544e
+fffffffffffffffffffffffffff0544e
 ffffffffffffffff000000000008b5f1
-000000000010ffff000000020fb092c5
+fffffffffffffffffffffffffff092c5
 ffffffffffffffff0000002d2341191f
-000000000010ffff000000256736e9f9
+fffffffffffffffffffffffffff0e9f9
 ffffffffffffffff000000f3ff442ab8
-000000000010ffff000000116392be35
+fffffffffffffffffffffffffff0be35
 ffffffffffffffff0000000000088f64
-000000000010ffff0000004d00b1c315
+fffffffffffffffffffffffffff0c315
 ffffffffffffffff000000053e82904d
-000000000010ffff00000008e096b7ba
+fffffffffffffffffffffffffff0b7ba
 ffffffffffffffff0000000000059473
-000000000010ffff000000381df66c3c
+fffffffffffffffffffffffffff06c3c
 ffffffffffffffff000000018fe025c6
--- a/tests/cases/tlast/summary.txt
+++ b/tests/cases/tlast/summary.txt
@@ -7,7 +7,7 @@
   slot 2  pair 2 (sharp, regular)  cost 7052  abandoned at subblock 1 of 2
   slot 3  pair 3 (regular, smooth)  cost 2681  complete
   slot 4  pair 6 (regular, sharp)  cost 7056  abandoned at subblock 0 of 2
-  h* 0  chosen pair 3  cost 2681  err 1  expect 000000014f33544e mask 000000000010ffff
+  h* 0  reported pair 0  cost all ones  err 1  expect fffffffffff0544e mask ffffffffffffffff
 
 block 1  id b5f1  32x32  phases (14, 5)  band 0  qlog 794  lambda 127  table0
   smooth reference, pair8 source, normal frame, beats 1 to 284
@@ -25,7 +25,7 @@
   slot 2  pair 2 (sharp, regular)  cost 5899  abandoned at subblock 7 of 8
   slot 3  pair 3 (regular, smooth)  cost 11821  abandoned at subblock 2 of 8
   slot 4  pair 6 (regular, sharp)  cost 5475  abandoned at subblock 6 of 8
-  h* 0  chosen pair 0  cost 4221  err 1  expect 000000020fb092c5 mask 000000000010ffff
+  h* 0  reported pair 0  cost all ones  err 1  expect fffffffffff092c5 mask ffffffffffffffff
 
 block 3  id 191f  16x8  phases (14, 12)  band 1  qlog 1323  lambda 6340  table0
   edges reference, mix source, normal frame, beats 326 to 371
@@ -43,7 +43,7 @@
   slot 2  pair 2 (sharp, regular)  cost 101281  abandoned at subblock 1 of 2
   slot 3  pair 3 (regular, smooth)  cost 159064  abandoned at subblock 0 of 2
   slot 4  pair 6 (regular, sharp)  cost 76601  complete
-  h* 0  chosen pair 6  cost 76601  err 1  expect 000000256736e9f9 mask 000000000010ffff
+  h* 0  reported pair 0  cost all ones  err 1  expect fffffffffff0e9f9 mask ffffffffffffffff
 
 block 5  id 2ab8  8x8  phases (8, 7)  band 0  qlog 1074  lambda 3  table0
   detail reference, shift source, normal frame, beats 418 to 455
@@ -61,7 +61,7 @@
   slot 2  pair 2 (sharp, regular)  cost 35612  complete
   slot 3  pair 5 (sharp, smooth)  cost 220412  abandoned at subblock 0 of 4
   slot 4  pair 8 (sharp, sharp)  cost 51907  abandoned at subblock 2 of 4
-  h* 2  chosen pair 2  cost 35612  err 1  expect 000000116392be35 mask 000000000010ffff
+  h* 2  reported pair 0  cost all ones  err 1  expect fffffffffff0be35 mask ffffffffffffffff
 
 block 7  id 8f64  8x16  phases (9, 3)  band 1  qlog 1258  lambda 3594  table0
   detail reference, pair8 source, normal frame, beats 512 to 573
@@ -79,7 +79,7 @@
   slot 2  pair 2 (sharp, regular)  cost 248932  abandoned at subblock 5 of 8
   slot 3  pair 4 (smooth, smooth)  cost 365391  abandoned at subblock 4 of 8
   slot 4  pair 7 (smooth, sharp)  cost 160475  abandoned at subblock 7 of 8
-  h* 1  chosen pair 1  cost 157701  err 1  expect 0000004d00b1c315 mask 000000000010ffff
+  h* 1  reported pair 0  cost all ones  err 1  expect fffffffffff0c315 mask ffffffffffffffff
 
 block 9  id 904d  32x32  phases (12, 12)  band 1  qlog 408  lambda 4  table0
   detail reference, pair2 source, normal frame, beats 727 to 1010
@@ -97,7 +97,7 @@
   slot 2  pair 2 (sharp, regular)  cost 18771  abandoned at subblock 0 of 1
   slot 3  pair 3 (regular, smooth)  cost 19938  abandoned at subblock 0 of 1
   slot 4  pair 6 (regular, sharp)  cost 18180  complete
-  h* 0  chosen pair 6  cost 18180  err 1  expect 00000008e096b7ba mask 000000000010ffff
+  h* 0  reported pair 0  cost all ones  err 1  expect fffffffffff0b7ba mask ffffffffffffffff
 
 block 11  id 9473  32x32  phases (3, 6)  band 0  qlog 1206  lambda 28  table0
   detail reference, pair5 source, normal frame, beats 1050 to 1333
@@ -115,7 +115,7 @@
   slot 2  pair 2 (sharp, regular)  cost 116945  abandoned at subblock 3 of 4
   slot 3  pair 3 (regular, smooth)  cost 122235  abandoned at subblock 3 of 4
   slot 4  pair 6 (regular, sharp)  cost 114927  complete
-  h* 0  chosen pair 6  cost 114927  err 1  expect 000000381df66c3c mask 000000000010ffff
+  h* 0  reported pair 0  cost all ones  err 1  expect fffffffffff06c3c mask ffffffffffffffff
 
 block 13  id 25c6  8x8  phases (7, 14)  band 0  qlog 858  lambda 1139  table0
   smooth reference, mix source, normal frame, beats 1433 to 1470
