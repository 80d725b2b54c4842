# Released layouts that make must rebuild exactly, releases 1.1 to 1.8:
# sha256 of the DEF and the netlist, and of the GDS with its write times set
# to zero (scripts/gds_digest.py), since a GDS carries the time it was written
release-1.1 build/flow/final.def 0ce8adc91981451d7820b0f8a187af0513207975bbf9160ed83779b95751a595
release-1.1 build/flow/final.v c0c91f80b05f98ace6a060d9c868c52eb3d516ebd6ff7cf0d8adc298413bc850
release-1.1 build/flow/final.gds d2f632e02438ba7b72dd932a13ec7ca82b61df888e9f236d0bfafabb616e396e
release-1.2 build/eco/final.def 162230260517ef3793eae861103c70988446480c2686c0ced5ad17d3d581a38d
release-1.2 build/eco/final.v 472c939f7954fdf558e0b0de2c05246005b54e3cec992789c882fe28b65393de
release-1.2 build/eco/final.gds 3bfb81608d3e1b87a09a4d39277e248795bce91df99e854c7401be9c8174be05
release-1.3-spares build/spares/final.def bb13c5de6459101a6acc1ef0478a0068f68dd6b3b7d098a36aed6d6f0868a272
release-1.3-spares build/spares/final.v 7c476868139d8e75343a52c62aeb14393aaa552ba2667e4f3356eec6b373f436
release-1.3-spares build/spares/final.gds de9ea66370be4cdcc2a57fe3e36b39591971d6506bc39ee0004749bd6120a959
release-1.3 build/metal/final.def d4774ff741983cb3ddd79c69baacd3086e17ee858ead2f9f87231f9e5870172f
release-1.3 build/metal/final.v e3f918b351e5f96c69d16418b2b5c26d459fd70289157fa112fbdfa32e1b9715
release-1.3 build/metal/final.gds 8464d64cce6d1a4d0712f8a9b412517c601cc171998881066a0f83bf9a4cff31
release-1.4-grade build/g1200/final.def 6c9bf8627446fb8c6379683658f705c938127f0db10cc6a40dcd88b783617f61
release-1.4-grade build/g1200/final.v 5ed134416217ed0aa52b6a7ff32d87e3f1b50c70095fba7366f44e24dcc2a334
release-1.4-grade build/g1200/final.gds 1fd2643e105262ae6e26be08d0a1deac0a8e5950545b0e532bbaaa982b472d28
release-1.5-compact build/compact/final.def 0331690406886ef35463fb05a32006415c9479559f15726469d7c3460d775b8a
release-1.5-compact build/compact/final.v e41c01db2e65b1d34942f16cf05f006a0dafbefdf1834095d44c5bca9ae29cb3
release-1.5-compact build/compact/final.gds 3f2cec6e815c5fc2ac19752a0b3e391469d9b9a93a0c684855d4ad27244546b8
release-1.6-base build/base16/final.def 762133a97f08db66312d61174c488660ed52d3de000e1637568462ba74dfde1b
release-1.6-base build/base16/final.v 0ce6e10608799a037c1153fedbc78c04cf632fae437fa36f3d9af99190ec820c
release-1.6-base build/base16/final.gds ff6277bfd05a3a42ee3aa0c8e7b2cbaa28794829dd2a51fd38ec039a9b208f6b
release-1.6-grade build/grade16/final.def 69860c9850a05ea5198d5428282640fc367a9e40d871c759d0b9e99f38d70f6d
release-1.6-grade build/grade16/final.v 9cea5486c8c71cab0d7f35b8c4d4ef71a1e21f97953576c3c1fd4085da396ac5
release-1.6-grade build/grade16/final.gds e9104145a6d6978713597d53f453f3ffd5a5f0868716f5bc398ca28974e69cbd
release-1.6-compact build/compact16/final.def 45fbd644612220dc55026ac89ad25e9be74eaa3597ca320af7ed3f6f33ceaba0
release-1.6-compact build/compact16/final.v b4bfbc37bfe355013130ca98393ef65413be428f609a4ddaa46791aa1eacf19f
release-1.6-compact build/compact16/final.gds a9f873d2792ccfeb2eec09ed840e7f18c84bee87dd82b14fb9fbb2378a42a4a5
release-1.7-base build/base17/final.def b9309ee3217781cd7bdc061009685332c47aea3021ad59c9d5dc300f91c30b72
release-1.7-base build/base17/final.v ecad60e505de1287afdbef0388691842177f02f392e61331ac838f725df40a77
release-1.7-base build/base17/final.gds 8983fc8dc00ca98b43a27796d1f1e0ddd74053c3b5c9cc7dacde870a674a188f
release-1.7-grade build/grade17/final.def 83570690607670a5bbdf60d7fc1e77a56ea64c8a5d697d6532db780054dcc031
release-1.7-grade build/grade17/final.v e19f041830566f11ef2390a68b39e0fcb5056aca06393b35a354e292ace12e48
release-1.7-grade build/grade17/final.gds eb9d66a636b7dd17cdbc701ff19a30bb5be26255e5bd4f2cfdbdb7d691780173
release-1.7-compact build/compact17/final.def 34869eef77cc9aef29f338f883701685b1a5a77c5b71aa653a1f5407949515ac
release-1.7-compact build/compact17/final.v 21a4daa6a623705027354182d29165e223a016615d8275e0bd1b5e0d34294f52
release-1.7-compact build/compact17/final.gds 70ec288e558bf7909472e2a3f90745f0417790182d08898d1ea04e9b582aa827
release-1.8-grade build/grade18/final.def 24298a90798fc7ffbc9ee6fb77165ca9a9806e134174f4c7f797e9dd69e63d2e
release-1.8-grade build/grade18/final.v bd7b2502261327d819f9552f555248e8103425ae7f33e534aa33b9d0e3ad7773
release-1.8-grade build/grade18/final.gds 6cb796c870514872133a6893f6172e3f426aecf36e0c56a0c6a282a0681e8f43
release-1.8-compact build/compact18/final.def ce687a8d41b25813b9b8fe1c9c7e5ee69e0d7c5851efd9db8139f7791c0f5df7
release-1.8-compact build/compact18/final.v 548e104bc1fe36d91c123a24394b20102c5c1857ebeba4c1657f38521337b6af
release-1.8-compact build/compact18/final.gds f7e4ef1500f2b40570b9c057e85fa67071057ceb51f86067a166aa1dca7915e9
