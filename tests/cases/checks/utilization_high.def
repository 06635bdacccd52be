# Frozen L-shaped core filled to 72 percent, written by utilization_high.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_high ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 275400 0 ) ( 275400 85860 ) ( 137700 85860 ) ( 137700 171720 ) ( 0 171720 ) ;
ROW ROW_SOUTH asap7sc7p5t 2160 2160 N DO 5020 BY 302 STEP 54 270 ;
ROW ROW_ARM asap7sc7p5t 2160 83700 N DO 2470 BY 318 STEP 54 270 ;
COMPONENTS 877 ;
    - u_bank_0 fakeram_256x64 + FIXED ( 2160 2160 ) E ;
    - u_bank_1 fakeram_256x64 + FIXED ( 44160 2160 ) E ;
    - u_bank_2 fakeram_256x64 + FIXED ( 86160 2160 ) E ;
    - u_bank_3 fakeram_256x64 + FIXED ( 128160 2160 ) E ;
    - u_bank_4 fakeram_256x64 + FIXED ( 170160 2160 ) E ;
    - u_bank_5 fakeram_256x64 + FIXED ( 212160 2160 ) E ;
    - u_bank_6 fakeram_256x64 + FIXED ( 2160 18880 ) E ;
    - u_bank_7 fakeram_256x64 + FIXED ( 44160 18880 ) E ;
    - u_bank_8 fakeram_256x64 + FIXED ( 86160 18880 ) E ;
    - u_bank_9 fakeram_256x64 + FIXED ( 128160 18880 ) E ;
    - u_bank_10 fakeram_256x64 + FIXED ( 170160 18880 ) E ;
    - u_bank_11 fakeram_256x64 + FIXED ( 212160 18880 ) E ;
    - u_bank_12 fakeram_256x64 + FIXED ( 2160 35600 ) E ;
    - u_bank_13 fakeram_256x64 + FIXED ( 44160 35600 ) E ;
    - u_bank_14 fakeram_256x64 + FIXED ( 86160 35600 ) E ;
    - u_bank_15 fakeram_256x64 + FIXED ( 128160 35600 ) E ;
    - u_bank_16 fakeram_256x64 + FIXED ( 170160 35600 ) E ;
    - u_bank_17 fakeram_256x64 + FIXED ( 212160 35600 ) E ;
    - u_bank_18 fakeram_256x64 + FIXED ( 2160 52320 ) E ;
    - u_bank_19 fakeram_256x64 + FIXED ( 44160 52320 ) E ;
    - u_bank_20 fakeram_256x64 + FIXED ( 86160 52320 ) E ;
    - u_bank_21 fakeram_256x64 + FIXED ( 128160 52320 ) E ;
    - u_bank_22 fakeram_256x64 + FIXED ( 170160 52320 ) E ;
    - u_bank_23 fakeram_256x64 + FIXED ( 212160 52320 ) E ;
    - u_bank_24 fakeram_256x64 + FIXED ( 2160 83700 ) E ;
    - u_bank_25 fakeram_256x64 + FIXED ( 44160 83700 ) E ;
    - u_bank_26 fakeram_256x64 + FIXED ( 2160 100420 ) E ;
    - u_bank_27 fakeram_256x64 + FIXED ( 44160 100420 ) E ;
    - u_bank_28 fakeram_256x64 + FIXED ( 2160 117140 ) E ;
    - u_bank_29 fakeram_256x64 + FIXED ( 44160 117140 ) E ;
    - u_bank_30 fakeram_256x64 + FIXED ( 2160 133860 ) E ;
    - u_bank_31 fakeram_256x64 + FIXED ( 44160 133860 ) E ;
    - u_bank_32 fakeram_256x64 + FIXED ( 2160 150580 ) E ;
    - u_bank_33 fakeram_256x64 + FIXED ( 44160 150580 ) E ;
    - u_flop_0 SDFHx4_ASAP7_75t_R ;
    - u_flop_1 SDFHx4_ASAP7_75t_R ;
    - u_flop_2 SDFHx4_ASAP7_75t_R ;
    - u_flop_3 SDFHx4_ASAP7_75t_R ;
    - u_flop_4 SDFHx4_ASAP7_75t_R ;
    - u_flop_5 SDFHx4_ASAP7_75t_R ;
    - u_flop_6 SDFHx4_ASAP7_75t_R ;
    - u_flop_7 SDFHx4_ASAP7_75t_R ;
    - u_flop_8 SDFHx4_ASAP7_75t_R ;
    - u_flop_9 SDFHx4_ASAP7_75t_R ;
    - u_flop_10 SDFHx4_ASAP7_75t_R ;
    - u_flop_11 SDFHx4_ASAP7_75t_R ;
    - u_flop_12 SDFHx4_ASAP7_75t_R ;
    - u_flop_13 SDFHx4_ASAP7_75t_R ;
    - u_flop_14 SDFHx4_ASAP7_75t_R ;
    - u_flop_15 SDFHx4_ASAP7_75t_R ;
    - u_flop_16 SDFHx4_ASAP7_75t_R ;
    - u_flop_17 SDFHx4_ASAP7_75t_R ;
    - u_flop_18 SDFHx4_ASAP7_75t_R ;
    - u_flop_19 SDFHx4_ASAP7_75t_R ;
    - u_flop_20 SDFHx4_ASAP7_75t_R ;
    - u_flop_21 SDFHx4_ASAP7_75t_R ;
    - u_flop_22 SDFHx4_ASAP7_75t_R ;
    - u_flop_23 SDFHx4_ASAP7_75t_R ;
    - u_flop_24 SDFHx4_ASAP7_75t_R ;
    - u_flop_25 SDFHx4_ASAP7_75t_R ;
    - u_flop_26 SDFHx4_ASAP7_75t_R ;
    - u_flop_27 SDFHx4_ASAP7_75t_R ;
    - u_flop_28 SDFHx4_ASAP7_75t_R ;
    - u_flop_29 SDFHx4_ASAP7_75t_R ;
    - u_flop_30 SDFHx4_ASAP7_75t_R ;
    - u_flop_31 SDFHx4_ASAP7_75t_R ;
    - u_flop_32 SDFHx4_ASAP7_75t_R ;
    - u_flop_33 SDFHx4_ASAP7_75t_R ;
    - u_flop_34 SDFHx4_ASAP7_75t_R ;
    - u_flop_35 SDFHx4_ASAP7_75t_R ;
    - u_flop_36 SDFHx4_ASAP7_75t_R ;
    - u_flop_37 SDFHx4_ASAP7_75t_R ;
    - u_flop_38 SDFHx4_ASAP7_75t_R ;
    - u_flop_39 SDFHx4_ASAP7_75t_R ;
    - u_flop_40 SDFHx4_ASAP7_75t_R ;
    - u_flop_41 SDFHx4_ASAP7_75t_R ;
    - u_flop_42 SDFHx4_ASAP7_75t_R ;
    - u_flop_43 SDFHx4_ASAP7_75t_R ;
    - u_flop_44 SDFHx4_ASAP7_75t_R ;
    - u_flop_45 SDFHx4_ASAP7_75t_R ;
    - u_flop_46 SDFHx4_ASAP7_75t_R ;
    - u_flop_47 SDFHx4_ASAP7_75t_R ;
    - u_flop_48 SDFHx4_ASAP7_75t_R ;
    - u_flop_49 SDFHx4_ASAP7_75t_R ;
    - u_flop_50 SDFHx4_ASAP7_75t_R ;
    - u_flop_51 SDFHx4_ASAP7_75t_R ;
    - u_flop_52 SDFHx4_ASAP7_75t_R ;
    - u_flop_53 SDFHx4_ASAP7_75t_R ;
    - u_flop_54 SDFHx4_ASAP7_75t_R ;
    - u_flop_55 SDFHx4_ASAP7_75t_R ;
    - u_flop_56 SDFHx4_ASAP7_75t_R ;
    - u_flop_57 SDFHx4_ASAP7_75t_R ;
    - u_flop_58 SDFHx4_ASAP7_75t_R ;
    - u_flop_59 SDFHx4_ASAP7_75t_R ;
    - u_flop_60 SDFHx4_ASAP7_75t_R ;
    - u_flop_61 SDFHx4_ASAP7_75t_R ;
    - u_flop_62 SDFHx4_ASAP7_75t_R ;
    - u_flop_63 SDFHx4_ASAP7_75t_R ;
    - u_flop_64 SDFHx4_ASAP7_75t_R ;
    - u_flop_65 SDFHx4_ASAP7_75t_R ;
    - u_flop_66 SDFHx4_ASAP7_75t_R ;
    - u_flop_67 SDFHx4_ASAP7_75t_R ;
    - u_flop_68 SDFHx4_ASAP7_75t_R ;
    - u_flop_69 SDFHx4_ASAP7_75t_R ;
    - u_flop_70 SDFHx4_ASAP7_75t_R ;
    - u_flop_71 SDFHx4_ASAP7_75t_R ;
    - u_flop_72 SDFHx4_ASAP7_75t_R ;
    - u_flop_73 SDFHx4_ASAP7_75t_R ;
    - u_flop_74 SDFHx4_ASAP7_75t_R ;
    - u_flop_75 SDFHx4_ASAP7_75t_R ;
    - u_flop_76 SDFHx4_ASAP7_75t_R ;
    - u_flop_77 SDFHx4_ASAP7_75t_R ;
    - u_flop_78 SDFHx4_ASAP7_75t_R ;
    - u_flop_79 SDFHx4_ASAP7_75t_R ;
    - u_flop_80 SDFHx4_ASAP7_75t_R ;
    - u_flop_81 SDFHx4_ASAP7_75t_R ;
    - u_flop_82 SDFHx4_ASAP7_75t_R ;
    - u_flop_83 SDFHx4_ASAP7_75t_R ;
    - u_flop_84 SDFHx4_ASAP7_75t_R ;
    - u_flop_85 SDFHx4_ASAP7_75t_R ;
    - u_flop_86 SDFHx4_ASAP7_75t_R ;
    - u_flop_87 SDFHx4_ASAP7_75t_R ;
    - u_flop_88 SDFHx4_ASAP7_75t_R ;
    - u_flop_89 SDFHx4_ASAP7_75t_R ;
    - u_flop_90 SDFHx4_ASAP7_75t_R ;
    - u_flop_91 SDFHx4_ASAP7_75t_R ;
    - u_flop_92 SDFHx4_ASAP7_75t_R ;
    - u_flop_93 SDFHx4_ASAP7_75t_R ;
    - u_flop_94 SDFHx4_ASAP7_75t_R ;
    - u_flop_95 SDFHx4_ASAP7_75t_R ;
    - u_flop_96 SDFHx4_ASAP7_75t_R ;
    - u_flop_97 SDFHx4_ASAP7_75t_R ;
    - u_flop_98 SDFHx4_ASAP7_75t_R ;
    - u_flop_99 SDFHx4_ASAP7_75t_R ;
    - u_flop_100 SDFHx4_ASAP7_75t_R ;
    - u_flop_101 SDFHx4_ASAP7_75t_R ;
    - u_flop_102 SDFHx4_ASAP7_75t_R ;
    - u_flop_103 SDFHx4_ASAP7_75t_R ;
    - u_flop_104 SDFHx4_ASAP7_75t_R ;
    - u_flop_105 SDFHx4_ASAP7_75t_R ;
    - u_flop_106 SDFHx4_ASAP7_75t_R ;
    - u_flop_107 SDFHx4_ASAP7_75t_R ;
    - u_flop_108 SDFHx4_ASAP7_75t_R ;
    - u_flop_109 SDFHx4_ASAP7_75t_R ;
    - u_flop_110 SDFHx4_ASAP7_75t_R ;
    - u_flop_111 SDFHx4_ASAP7_75t_R ;
    - u_flop_112 SDFHx4_ASAP7_75t_R ;
    - u_flop_113 SDFHx4_ASAP7_75t_R ;
    - u_flop_114 SDFHx4_ASAP7_75t_R ;
    - u_flop_115 SDFHx4_ASAP7_75t_R ;
    - u_flop_116 SDFHx4_ASAP7_75t_R ;
    - u_flop_117 SDFHx4_ASAP7_75t_R ;
    - u_flop_118 SDFHx4_ASAP7_75t_R ;
    - u_flop_119 SDFHx4_ASAP7_75t_R ;
    - u_flop_120 SDFHx4_ASAP7_75t_R ;
    - u_flop_121 SDFHx4_ASAP7_75t_R ;
    - u_flop_122 SDFHx4_ASAP7_75t_R ;
    - u_flop_123 SDFHx4_ASAP7_75t_R ;
    - u_flop_124 SDFHx4_ASAP7_75t_R ;
    - u_flop_125 SDFHx4_ASAP7_75t_R ;
    - u_flop_126 SDFHx4_ASAP7_75t_R ;
    - u_flop_127 SDFHx4_ASAP7_75t_R ;
    - u_flop_128 SDFHx4_ASAP7_75t_R ;
    - u_flop_129 SDFHx4_ASAP7_75t_R ;
    - u_flop_130 SDFHx4_ASAP7_75t_R ;
    - u_flop_131 SDFHx4_ASAP7_75t_R ;
    - u_flop_132 SDFHx4_ASAP7_75t_R ;
    - u_flop_133 SDFHx4_ASAP7_75t_R ;
    - u_flop_134 SDFHx4_ASAP7_75t_R ;
    - u_flop_135 SDFHx4_ASAP7_75t_R ;
    - u_flop_136 SDFHx4_ASAP7_75t_R ;
    - u_flop_137 SDFHx4_ASAP7_75t_R ;
    - u_flop_138 SDFHx4_ASAP7_75t_R ;
    - u_flop_139 SDFHx4_ASAP7_75t_R ;
    - u_flop_140 SDFHx4_ASAP7_75t_R ;
    - u_flop_141 SDFHx4_ASAP7_75t_R ;
    - u_flop_142 SDFHx4_ASAP7_75t_R ;
    - u_flop_143 SDFHx4_ASAP7_75t_R ;
    - u_flop_144 SDFHx4_ASAP7_75t_R ;
    - u_flop_145 SDFHx4_ASAP7_75t_R ;
    - u_flop_146 SDFHx4_ASAP7_75t_R ;
    - u_flop_147 SDFHx4_ASAP7_75t_R ;
    - u_flop_148 SDFHx4_ASAP7_75t_R ;
    - u_flop_149 SDFHx4_ASAP7_75t_R ;
    - u_flop_150 SDFHx4_ASAP7_75t_R ;
    - u_flop_151 SDFHx4_ASAP7_75t_R ;
    - u_flop_152 SDFHx4_ASAP7_75t_R ;
    - u_flop_153 SDFHx4_ASAP7_75t_R ;
    - u_flop_154 SDFHx4_ASAP7_75t_R ;
    - u_flop_155 SDFHx4_ASAP7_75t_R ;
    - u_flop_156 SDFHx4_ASAP7_75t_R ;
    - u_flop_157 SDFHx4_ASAP7_75t_R ;
    - u_flop_158 SDFHx4_ASAP7_75t_R ;
    - u_flop_159 SDFHx4_ASAP7_75t_R ;
    - u_flop_160 SDFHx4_ASAP7_75t_R ;
    - u_flop_161 SDFHx4_ASAP7_75t_R ;
    - u_flop_162 SDFHx4_ASAP7_75t_R ;
    - u_flop_163 SDFHx4_ASAP7_75t_R ;
    - u_flop_164 SDFHx4_ASAP7_75t_R ;
    - u_flop_165 SDFHx4_ASAP7_75t_R ;
    - u_flop_166 SDFHx4_ASAP7_75t_R ;
    - u_flop_167 SDFHx4_ASAP7_75t_R ;
    - u_flop_168 SDFHx4_ASAP7_75t_R ;
    - u_flop_169 SDFHx4_ASAP7_75t_R ;
    - u_flop_170 SDFHx4_ASAP7_75t_R ;
    - u_flop_171 SDFHx4_ASAP7_75t_R ;
    - u_flop_172 SDFHx4_ASAP7_75t_R ;
    - u_flop_173 SDFHx4_ASAP7_75t_R ;
    - u_flop_174 SDFHx4_ASAP7_75t_R ;
    - u_flop_175 SDFHx4_ASAP7_75t_R ;
    - u_flop_176 SDFHx4_ASAP7_75t_R ;
    - u_flop_177 SDFHx4_ASAP7_75t_R ;
    - u_flop_178 SDFHx4_ASAP7_75t_R ;
    - u_flop_179 SDFHx4_ASAP7_75t_R ;
    - u_flop_180 SDFHx4_ASAP7_75t_R ;
    - u_flop_181 SDFHx4_ASAP7_75t_R ;
    - u_flop_182 SDFHx4_ASAP7_75t_R ;
    - u_flop_183 SDFHx4_ASAP7_75t_R ;
    - u_flop_184 SDFHx4_ASAP7_75t_R ;
    - u_flop_185 SDFHx4_ASAP7_75t_R ;
    - u_flop_186 SDFHx4_ASAP7_75t_R ;
    - u_flop_187 SDFHx4_ASAP7_75t_R ;
    - u_flop_188 SDFHx4_ASAP7_75t_R ;
    - u_flop_189 SDFHx4_ASAP7_75t_R ;
    - u_flop_190 SDFHx4_ASAP7_75t_R ;
    - u_flop_191 SDFHx4_ASAP7_75t_R ;
    - u_flop_192 SDFHx4_ASAP7_75t_R ;
    - u_flop_193 SDFHx4_ASAP7_75t_R ;
    - u_flop_194 SDFHx4_ASAP7_75t_R ;
    - u_flop_195 SDFHx4_ASAP7_75t_R ;
    - u_flop_196 SDFHx4_ASAP7_75t_R ;
    - u_flop_197 SDFHx4_ASAP7_75t_R ;
    - u_flop_198 SDFHx4_ASAP7_75t_R ;
    - u_flop_199 SDFHx4_ASAP7_75t_R ;
    - u_flop_200 SDFHx4_ASAP7_75t_R ;
    - u_flop_201 SDFHx4_ASAP7_75t_R ;
    - u_flop_202 SDFHx4_ASAP7_75t_R ;
    - u_flop_203 SDFHx4_ASAP7_75t_R ;
    - u_flop_204 SDFHx4_ASAP7_75t_R ;
    - u_flop_205 SDFHx4_ASAP7_75t_R ;
    - u_flop_206 SDFHx4_ASAP7_75t_R ;
    - u_flop_207 SDFHx4_ASAP7_75t_R ;
    - u_flop_208 SDFHx4_ASAP7_75t_R ;
    - u_flop_209 SDFHx4_ASAP7_75t_R ;
    - u_flop_210 SDFHx4_ASAP7_75t_R ;
    - u_flop_211 SDFHx4_ASAP7_75t_R ;
    - u_flop_212 SDFHx4_ASAP7_75t_R ;
    - u_flop_213 SDFHx4_ASAP7_75t_R ;
    - u_flop_214 SDFHx4_ASAP7_75t_R ;
    - u_flop_215 SDFHx4_ASAP7_75t_R ;
    - u_flop_216 SDFHx4_ASAP7_75t_R ;
    - u_flop_217 SDFHx4_ASAP7_75t_R ;
    - u_flop_218 SDFHx4_ASAP7_75t_R ;
    - u_flop_219 SDFHx4_ASAP7_75t_R ;
    - u_flop_220 SDFHx4_ASAP7_75t_R ;
    - u_flop_221 SDFHx4_ASAP7_75t_R ;
    - u_flop_222 SDFHx4_ASAP7_75t_R ;
    - u_flop_223 SDFHx4_ASAP7_75t_R ;
    - u_flop_224 SDFHx4_ASAP7_75t_R ;
    - u_flop_225 SDFHx4_ASAP7_75t_R ;
    - u_flop_226 SDFHx4_ASAP7_75t_R ;
    - u_flop_227 SDFHx4_ASAP7_75t_R ;
    - u_flop_228 SDFHx4_ASAP7_75t_R ;
    - u_flop_229 SDFHx4_ASAP7_75t_R ;
    - u_flop_230 SDFHx4_ASAP7_75t_R ;
    - u_flop_231 SDFHx4_ASAP7_75t_R ;
    - u_flop_232 SDFHx4_ASAP7_75t_R ;
    - u_flop_233 SDFHx4_ASAP7_75t_R ;
    - u_flop_234 SDFHx4_ASAP7_75t_R ;
    - u_flop_235 SDFHx4_ASAP7_75t_R ;
    - u_flop_236 SDFHx4_ASAP7_75t_R ;
    - u_flop_237 SDFHx4_ASAP7_75t_R ;
    - u_flop_238 SDFHx4_ASAP7_75t_R ;
    - u_flop_239 SDFHx4_ASAP7_75t_R ;
    - u_flop_240 SDFHx4_ASAP7_75t_R ;
    - u_flop_241 SDFHx4_ASAP7_75t_R ;
    - u_flop_242 SDFHx4_ASAP7_75t_R ;
    - u_flop_243 SDFHx4_ASAP7_75t_R ;
    - u_flop_244 SDFHx4_ASAP7_75t_R ;
    - u_flop_245 SDFHx4_ASAP7_75t_R ;
    - u_flop_246 SDFHx4_ASAP7_75t_R ;
    - u_flop_247 SDFHx4_ASAP7_75t_R ;
    - u_flop_248 SDFHx4_ASAP7_75t_R ;
    - u_flop_249 SDFHx4_ASAP7_75t_R ;
    - u_flop_250 SDFHx4_ASAP7_75t_R ;
    - u_flop_251 SDFHx4_ASAP7_75t_R ;
    - u_flop_252 SDFHx4_ASAP7_75t_R ;
    - u_flop_253 SDFHx4_ASAP7_75t_R ;
    - u_flop_254 SDFHx4_ASAP7_75t_R ;
    - u_flop_255 SDFHx4_ASAP7_75t_R ;
    - u_flop_256 SDFHx4_ASAP7_75t_R ;
    - u_flop_257 SDFHx4_ASAP7_75t_R ;
    - u_flop_258 SDFHx4_ASAP7_75t_R ;
    - u_flop_259 SDFHx4_ASAP7_75t_R ;
    - u_flop_260 SDFHx4_ASAP7_75t_R ;
    - u_flop_261 SDFHx4_ASAP7_75t_R ;
    - u_flop_262 SDFHx4_ASAP7_75t_R ;
    - u_flop_263 SDFHx4_ASAP7_75t_R ;
    - u_flop_264 SDFHx4_ASAP7_75t_R ;
    - u_flop_265 SDFHx4_ASAP7_75t_R ;
    - u_flop_266 SDFHx4_ASAP7_75t_R ;
    - u_flop_267 SDFHx4_ASAP7_75t_R ;
    - u_flop_268 SDFHx4_ASAP7_75t_R ;
    - u_flop_269 SDFHx4_ASAP7_75t_R ;
    - u_flop_270 SDFHx4_ASAP7_75t_R ;
    - u_flop_271 SDFHx4_ASAP7_75t_R ;
    - u_flop_272 SDFHx4_ASAP7_75t_R ;
    - u_flop_273 SDFHx4_ASAP7_75t_R ;
    - u_flop_274 SDFHx4_ASAP7_75t_R ;
    - u_flop_275 SDFHx4_ASAP7_75t_R ;
    - u_flop_276 SDFHx4_ASAP7_75t_R ;
    - u_flop_277 SDFHx4_ASAP7_75t_R ;
    - u_flop_278 SDFHx4_ASAP7_75t_R ;
    - u_flop_279 SDFHx4_ASAP7_75t_R ;
    - u_flop_280 SDFHx4_ASAP7_75t_R ;
    - u_flop_281 SDFHx4_ASAP7_75t_R ;
    - u_flop_282 SDFHx4_ASAP7_75t_R ;
    - u_flop_283 SDFHx4_ASAP7_75t_R ;
    - u_flop_284 SDFHx4_ASAP7_75t_R ;
    - u_flop_285 SDFHx4_ASAP7_75t_R ;
    - u_flop_286 SDFHx4_ASAP7_75t_R ;
    - u_flop_287 SDFHx4_ASAP7_75t_R ;
    - u_flop_288 SDFHx4_ASAP7_75t_R ;
    - u_flop_289 SDFHx4_ASAP7_75t_R ;
    - u_flop_290 SDFHx4_ASAP7_75t_R ;
    - u_flop_291 SDFHx4_ASAP7_75t_R ;
    - u_flop_292 SDFHx4_ASAP7_75t_R ;
    - u_flop_293 SDFHx4_ASAP7_75t_R ;
    - u_flop_294 SDFHx4_ASAP7_75t_R ;
    - u_flop_295 SDFHx4_ASAP7_75t_R ;
    - u_flop_296 SDFHx4_ASAP7_75t_R ;
    - u_flop_297 SDFHx4_ASAP7_75t_R ;
    - u_flop_298 SDFHx4_ASAP7_75t_R ;
    - u_flop_299 SDFHx4_ASAP7_75t_R ;
    - u_flop_300 SDFHx4_ASAP7_75t_R ;
    - u_flop_301 SDFHx4_ASAP7_75t_R ;
    - u_flop_302 SDFHx4_ASAP7_75t_R ;
    - u_flop_303 SDFHx4_ASAP7_75t_R ;
    - u_flop_304 SDFHx4_ASAP7_75t_R ;
    - u_flop_305 SDFHx4_ASAP7_75t_R ;
    - u_flop_306 SDFHx4_ASAP7_75t_R ;
    - u_flop_307 SDFHx4_ASAP7_75t_R ;
    - u_flop_308 SDFHx4_ASAP7_75t_R ;
    - u_flop_309 SDFHx4_ASAP7_75t_R ;
    - u_flop_310 SDFHx4_ASAP7_75t_R ;
    - u_flop_311 SDFHx4_ASAP7_75t_R ;
    - u_flop_312 SDFHx4_ASAP7_75t_R ;
    - u_flop_313 SDFHx4_ASAP7_75t_R ;
    - u_flop_314 SDFHx4_ASAP7_75t_R ;
    - u_flop_315 SDFHx4_ASAP7_75t_R ;
    - u_flop_316 SDFHx4_ASAP7_75t_R ;
    - u_flop_317 SDFHx4_ASAP7_75t_R ;
    - u_flop_318 SDFHx4_ASAP7_75t_R ;
    - u_flop_319 SDFHx4_ASAP7_75t_R ;
    - u_flop_320 SDFHx4_ASAP7_75t_R ;
    - u_flop_321 SDFHx4_ASAP7_75t_R ;
    - u_flop_322 SDFHx4_ASAP7_75t_R ;
    - u_flop_323 SDFHx4_ASAP7_75t_R ;
    - u_flop_324 SDFHx4_ASAP7_75t_R ;
    - u_flop_325 SDFHx4_ASAP7_75t_R ;
    - u_flop_326 SDFHx4_ASAP7_75t_R ;
    - u_flop_327 SDFHx4_ASAP7_75t_R ;
    - u_flop_328 SDFHx4_ASAP7_75t_R ;
    - u_flop_329 SDFHx4_ASAP7_75t_R ;
    - u_flop_330 SDFHx4_ASAP7_75t_R ;
    - u_flop_331 SDFHx4_ASAP7_75t_R ;
    - u_flop_332 SDFHx4_ASAP7_75t_R ;
    - u_flop_333 SDFHx4_ASAP7_75t_R ;
    - u_flop_334 SDFHx4_ASAP7_75t_R ;
    - u_flop_335 SDFHx4_ASAP7_75t_R ;
    - u_flop_336 SDFHx4_ASAP7_75t_R ;
    - u_flop_337 SDFHx4_ASAP7_75t_R ;
    - u_flop_338 SDFHx4_ASAP7_75t_R ;
    - u_flop_339 SDFHx4_ASAP7_75t_R ;
    - u_flop_340 SDFHx4_ASAP7_75t_R ;
    - u_flop_341 SDFHx4_ASAP7_75t_R ;
    - u_flop_342 SDFHx4_ASAP7_75t_R ;
    - u_flop_343 SDFHx4_ASAP7_75t_R ;
    - u_flop_344 SDFHx4_ASAP7_75t_R ;
    - u_flop_345 SDFHx4_ASAP7_75t_R ;
    - u_flop_346 SDFHx4_ASAP7_75t_R ;
    - u_flop_347 SDFHx4_ASAP7_75t_R ;
    - u_flop_348 SDFHx4_ASAP7_75t_R ;
    - u_flop_349 SDFHx4_ASAP7_75t_R ;
    - u_flop_350 SDFHx4_ASAP7_75t_R ;
    - u_flop_351 SDFHx4_ASAP7_75t_R ;
    - u_flop_352 SDFHx4_ASAP7_75t_R ;
    - u_flop_353 SDFHx4_ASAP7_75t_R ;
    - u_flop_354 SDFHx4_ASAP7_75t_R ;
    - u_flop_355 SDFHx4_ASAP7_75t_R ;
    - u_flop_356 SDFHx4_ASAP7_75t_R ;
    - u_flop_357 SDFHx4_ASAP7_75t_R ;
    - u_flop_358 SDFHx4_ASAP7_75t_R ;
    - u_flop_359 SDFHx4_ASAP7_75t_R ;
    - u_flop_360 SDFHx4_ASAP7_75t_R ;
    - u_flop_361 SDFHx4_ASAP7_75t_R ;
    - u_flop_362 SDFHx4_ASAP7_75t_R ;
    - u_flop_363 SDFHx4_ASAP7_75t_R ;
    - u_flop_364 SDFHx4_ASAP7_75t_R ;
    - u_flop_365 SDFHx4_ASAP7_75t_R ;
    - u_flop_366 SDFHx4_ASAP7_75t_R ;
    - u_flop_367 SDFHx4_ASAP7_75t_R ;
    - u_flop_368 SDFHx4_ASAP7_75t_R ;
    - u_flop_369 SDFHx4_ASAP7_75t_R ;
    - u_flop_370 SDFHx4_ASAP7_75t_R ;
    - u_flop_371 SDFHx4_ASAP7_75t_R ;
    - u_flop_372 SDFHx4_ASAP7_75t_R ;
    - u_flop_373 SDFHx4_ASAP7_75t_R ;
    - u_flop_374 SDFHx4_ASAP7_75t_R ;
    - u_flop_375 SDFHx4_ASAP7_75t_R ;
    - u_flop_376 SDFHx4_ASAP7_75t_R ;
    - u_flop_377 SDFHx4_ASAP7_75t_R ;
    - u_flop_378 SDFHx4_ASAP7_75t_R ;
    - u_flop_379 SDFHx4_ASAP7_75t_R ;
    - u_flop_380 SDFHx4_ASAP7_75t_R ;
    - u_flop_381 SDFHx4_ASAP7_75t_R ;
    - u_flop_382 SDFHx4_ASAP7_75t_R ;
    - u_flop_383 SDFHx4_ASAP7_75t_R ;
    - u_flop_384 SDFHx4_ASAP7_75t_R ;
    - u_flop_385 SDFHx4_ASAP7_75t_R ;
    - u_flop_386 SDFHx4_ASAP7_75t_R ;
    - u_flop_387 SDFHx4_ASAP7_75t_R ;
    - u_flop_388 SDFHx4_ASAP7_75t_R ;
    - u_flop_389 SDFHx4_ASAP7_75t_R ;
    - u_flop_390 SDFHx4_ASAP7_75t_R ;
    - u_flop_391 SDFHx4_ASAP7_75t_R ;
    - u_flop_392 SDFHx4_ASAP7_75t_R ;
    - u_flop_393 SDFHx4_ASAP7_75t_R ;
    - u_flop_394 SDFHx4_ASAP7_75t_R ;
    - u_flop_395 SDFHx4_ASAP7_75t_R ;
    - u_flop_396 SDFHx4_ASAP7_75t_R ;
    - u_flop_397 SDFHx4_ASAP7_75t_R ;
    - u_flop_398 SDFHx4_ASAP7_75t_R ;
    - u_flop_399 SDFHx4_ASAP7_75t_R ;
    - u_flop_400 SDFHx4_ASAP7_75t_R ;
    - u_flop_401 SDFHx4_ASAP7_75t_R ;
    - u_flop_402 SDFHx4_ASAP7_75t_R ;
    - u_flop_403 SDFHx4_ASAP7_75t_R ;
    - u_flop_404 SDFHx4_ASAP7_75t_R ;
    - u_flop_405 SDFHx4_ASAP7_75t_R ;
    - u_flop_406 SDFHx4_ASAP7_75t_R ;
    - u_flop_407 SDFHx4_ASAP7_75t_R ;
    - u_flop_408 SDFHx4_ASAP7_75t_R ;
    - u_flop_409 SDFHx4_ASAP7_75t_R ;
    - u_flop_410 SDFHx4_ASAP7_75t_R ;
    - u_flop_411 SDFHx4_ASAP7_75t_R ;
    - u_flop_412 SDFHx4_ASAP7_75t_R ;
    - u_flop_413 SDFHx4_ASAP7_75t_R ;
    - u_flop_414 SDFHx4_ASAP7_75t_R ;
    - u_flop_415 SDFHx4_ASAP7_75t_R ;
    - u_flop_416 SDFHx4_ASAP7_75t_R ;
    - u_flop_417 SDFHx4_ASAP7_75t_R ;
    - u_flop_418 SDFHx4_ASAP7_75t_R ;
    - u_flop_419 SDFHx4_ASAP7_75t_R ;
    - u_flop_420 SDFHx4_ASAP7_75t_R ;
    - u_flop_421 SDFHx4_ASAP7_75t_R ;
    - u_flop_422 SDFHx4_ASAP7_75t_R ;
    - u_flop_423 SDFHx4_ASAP7_75t_R ;
    - u_flop_424 SDFHx4_ASAP7_75t_R ;
    - u_flop_425 SDFHx4_ASAP7_75t_R ;
    - u_flop_426 SDFHx4_ASAP7_75t_R ;
    - u_flop_427 SDFHx4_ASAP7_75t_R ;
    - u_flop_428 SDFHx4_ASAP7_75t_R ;
    - u_flop_429 SDFHx4_ASAP7_75t_R ;
    - u_flop_430 SDFHx4_ASAP7_75t_R ;
    - u_flop_431 SDFHx4_ASAP7_75t_R ;
    - u_flop_432 SDFHx4_ASAP7_75t_R ;
    - u_flop_433 SDFHx4_ASAP7_75t_R ;
    - u_flop_434 SDFHx4_ASAP7_75t_R ;
    - u_flop_435 SDFHx4_ASAP7_75t_R ;
    - u_flop_436 SDFHx4_ASAP7_75t_R ;
    - u_flop_437 SDFHx4_ASAP7_75t_R ;
    - u_flop_438 SDFHx4_ASAP7_75t_R ;
    - u_flop_439 SDFHx4_ASAP7_75t_R ;
    - u_flop_440 SDFHx4_ASAP7_75t_R ;
    - u_flop_441 SDFHx4_ASAP7_75t_R ;
    - u_flop_442 SDFHx4_ASAP7_75t_R ;
    - u_flop_443 SDFHx4_ASAP7_75t_R ;
    - u_flop_444 SDFHx4_ASAP7_75t_R ;
    - u_flop_445 SDFHx4_ASAP7_75t_R ;
    - u_flop_446 SDFHx4_ASAP7_75t_R ;
    - u_flop_447 SDFHx4_ASAP7_75t_R ;
    - u_flop_448 SDFHx4_ASAP7_75t_R ;
    - u_flop_449 SDFHx4_ASAP7_75t_R ;
    - u_flop_450 SDFHx4_ASAP7_75t_R ;
    - u_flop_451 SDFHx4_ASAP7_75t_R ;
    - u_flop_452 SDFHx4_ASAP7_75t_R ;
    - u_flop_453 SDFHx4_ASAP7_75t_R ;
    - u_flop_454 SDFHx4_ASAP7_75t_R ;
    - u_flop_455 SDFHx4_ASAP7_75t_R ;
    - u_flop_456 SDFHx4_ASAP7_75t_R ;
    - u_flop_457 SDFHx4_ASAP7_75t_R ;
    - u_flop_458 SDFHx4_ASAP7_75t_R ;
    - u_flop_459 SDFHx4_ASAP7_75t_R ;
    - u_flop_460 SDFHx4_ASAP7_75t_R ;
    - u_flop_461 SDFHx4_ASAP7_75t_R ;
    - u_flop_462 SDFHx4_ASAP7_75t_R ;
    - u_flop_463 SDFHx4_ASAP7_75t_R ;
    - u_flop_464 SDFHx4_ASAP7_75t_R ;
    - u_flop_465 SDFHx4_ASAP7_75t_R ;
    - u_flop_466 SDFHx4_ASAP7_75t_R ;
    - u_flop_467 SDFHx4_ASAP7_75t_R ;
    - u_flop_468 SDFHx4_ASAP7_75t_R ;
    - u_flop_469 SDFHx4_ASAP7_75t_R ;
    - u_flop_470 SDFHx4_ASAP7_75t_R ;
    - u_flop_471 SDFHx4_ASAP7_75t_R ;
    - u_flop_472 SDFHx4_ASAP7_75t_R ;
    - u_flop_473 SDFHx4_ASAP7_75t_R ;
    - u_flop_474 SDFHx4_ASAP7_75t_R ;
    - u_flop_475 SDFHx4_ASAP7_75t_R ;
    - u_flop_476 SDFHx4_ASAP7_75t_R ;
    - u_flop_477 SDFHx4_ASAP7_75t_R ;
    - u_flop_478 SDFHx4_ASAP7_75t_R ;
    - u_flop_479 SDFHx4_ASAP7_75t_R ;
    - u_flop_480 SDFHx4_ASAP7_75t_R ;
    - u_flop_481 SDFHx4_ASAP7_75t_R ;
    - u_flop_482 SDFHx4_ASAP7_75t_R ;
    - u_flop_483 SDFHx4_ASAP7_75t_R ;
    - u_flop_484 SDFHx4_ASAP7_75t_R ;
    - u_flop_485 SDFHx4_ASAP7_75t_R ;
    - u_flop_486 SDFHx4_ASAP7_75t_R ;
    - u_flop_487 SDFHx4_ASAP7_75t_R ;
    - u_flop_488 SDFHx4_ASAP7_75t_R ;
    - u_flop_489 SDFHx4_ASAP7_75t_R ;
    - u_flop_490 SDFHx4_ASAP7_75t_R ;
    - u_flop_491 SDFHx4_ASAP7_75t_R ;
    - u_flop_492 SDFHx4_ASAP7_75t_R ;
    - u_flop_493 SDFHx4_ASAP7_75t_R ;
    - u_flop_494 SDFHx4_ASAP7_75t_R ;
    - u_flop_495 SDFHx4_ASAP7_75t_R ;
    - u_flop_496 SDFHx4_ASAP7_75t_R ;
    - u_flop_497 SDFHx4_ASAP7_75t_R ;
    - u_flop_498 SDFHx4_ASAP7_75t_R ;
    - u_flop_499 SDFHx4_ASAP7_75t_R ;
    - u_flop_500 SDFHx4_ASAP7_75t_R ;
    - u_flop_501 SDFHx4_ASAP7_75t_R ;
    - u_flop_502 SDFHx4_ASAP7_75t_R ;
    - u_flop_503 SDFHx4_ASAP7_75t_R ;
    - u_flop_504 SDFHx4_ASAP7_75t_R ;
    - u_flop_505 SDFHx4_ASAP7_75t_R ;
    - u_flop_506 SDFHx4_ASAP7_75t_R ;
    - u_flop_507 SDFHx4_ASAP7_75t_R ;
    - u_flop_508 SDFHx4_ASAP7_75t_R ;
    - u_flop_509 SDFHx4_ASAP7_75t_R ;
    - u_flop_510 SDFHx4_ASAP7_75t_R ;
    - u_flop_511 SDFHx4_ASAP7_75t_R ;
    - u_flop_512 SDFHx4_ASAP7_75t_R ;
    - u_flop_513 SDFHx4_ASAP7_75t_R ;
    - u_flop_514 SDFHx4_ASAP7_75t_R ;
    - u_flop_515 SDFHx4_ASAP7_75t_R ;
    - u_flop_516 SDFHx4_ASAP7_75t_R ;
    - u_flop_517 SDFHx4_ASAP7_75t_R ;
    - u_flop_518 SDFHx4_ASAP7_75t_R ;
    - u_flop_519 SDFHx4_ASAP7_75t_R ;
    - u_flop_520 SDFHx4_ASAP7_75t_R ;
    - u_flop_521 SDFHx4_ASAP7_75t_R ;
    - u_flop_522 SDFHx4_ASAP7_75t_R ;
    - u_flop_523 SDFHx4_ASAP7_75t_R ;
    - u_flop_524 SDFHx4_ASAP7_75t_R ;
    - u_flop_525 SDFHx4_ASAP7_75t_R ;
    - u_flop_526 SDFHx4_ASAP7_75t_R ;
    - u_flop_527 SDFHx4_ASAP7_75t_R ;
    - u_flop_528 SDFHx4_ASAP7_75t_R ;
    - u_flop_529 SDFHx4_ASAP7_75t_R ;
    - u_flop_530 SDFHx4_ASAP7_75t_R ;
    - u_flop_531 SDFHx4_ASAP7_75t_R ;
    - u_flop_532 SDFHx4_ASAP7_75t_R ;
    - u_flop_533 SDFHx4_ASAP7_75t_R ;
    - u_flop_534 SDFHx4_ASAP7_75t_R ;
    - u_flop_535 SDFHx4_ASAP7_75t_R ;
    - u_flop_536 SDFHx4_ASAP7_75t_R ;
    - u_flop_537 SDFHx4_ASAP7_75t_R ;
    - u_flop_538 SDFHx4_ASAP7_75t_R ;
    - u_flop_539 SDFHx4_ASAP7_75t_R ;
    - u_flop_540 SDFHx4_ASAP7_75t_R ;
    - u_flop_541 SDFHx4_ASAP7_75t_R ;
    - u_flop_542 SDFHx4_ASAP7_75t_R ;
    - u_flop_543 SDFHx4_ASAP7_75t_R ;
    - u_flop_544 SDFHx4_ASAP7_75t_R ;
    - u_flop_545 SDFHx4_ASAP7_75t_R ;
    - u_flop_546 SDFHx4_ASAP7_75t_R ;
    - u_flop_547 SDFHx4_ASAP7_75t_R ;
    - u_flop_548 SDFHx4_ASAP7_75t_R ;
    - u_flop_549 SDFHx4_ASAP7_75t_R ;
    - u_flop_550 SDFHx4_ASAP7_75t_R ;
    - u_flop_551 SDFHx4_ASAP7_75t_R ;
    - u_flop_552 SDFHx4_ASAP7_75t_R ;
    - u_flop_553 SDFHx4_ASAP7_75t_R ;
    - u_flop_554 SDFHx4_ASAP7_75t_R ;
    - u_flop_555 SDFHx4_ASAP7_75t_R ;
    - u_flop_556 SDFHx4_ASAP7_75t_R ;
    - u_flop_557 SDFHx4_ASAP7_75t_R ;
    - u_flop_558 SDFHx4_ASAP7_75t_R ;
    - u_flop_559 SDFHx4_ASAP7_75t_R ;
    - u_flop_560 SDFHx4_ASAP7_75t_R ;
    - u_flop_561 SDFHx4_ASAP7_75t_R ;
    - u_flop_562 SDFHx4_ASAP7_75t_R ;
    - u_flop_563 SDFHx4_ASAP7_75t_R ;
    - u_flop_564 SDFHx4_ASAP7_75t_R ;
    - u_flop_565 SDFHx4_ASAP7_75t_R ;
    - u_flop_566 SDFHx4_ASAP7_75t_R ;
    - u_flop_567 SDFHx4_ASAP7_75t_R ;
    - u_flop_568 SDFHx4_ASAP7_75t_R ;
    - u_flop_569 SDFHx4_ASAP7_75t_R ;
    - u_flop_570 SDFHx4_ASAP7_75t_R ;
    - u_flop_571 SDFHx4_ASAP7_75t_R ;
    - u_flop_572 SDFHx4_ASAP7_75t_R ;
    - u_flop_573 SDFHx4_ASAP7_75t_R ;
    - u_flop_574 SDFHx4_ASAP7_75t_R ;
    - u_flop_575 SDFHx4_ASAP7_75t_R ;
    - u_flop_576 SDFHx4_ASAP7_75t_R ;
    - u_flop_577 SDFHx4_ASAP7_75t_R ;
    - u_flop_578 SDFHx4_ASAP7_75t_R ;
    - u_flop_579 SDFHx4_ASAP7_75t_R ;
    - u_flop_580 SDFHx4_ASAP7_75t_R ;
    - u_flop_581 SDFHx4_ASAP7_75t_R ;
    - u_flop_582 SDFHx4_ASAP7_75t_R ;
    - u_flop_583 SDFHx4_ASAP7_75t_R ;
    - u_flop_584 SDFHx4_ASAP7_75t_R ;
    - u_flop_585 SDFHx4_ASAP7_75t_R ;
    - u_flop_586 SDFHx4_ASAP7_75t_R ;
    - u_flop_587 SDFHx4_ASAP7_75t_R ;
    - u_flop_588 SDFHx4_ASAP7_75t_R ;
    - u_flop_589 SDFHx4_ASAP7_75t_R ;
    - u_flop_590 SDFHx4_ASAP7_75t_R ;
    - u_flop_591 SDFHx4_ASAP7_75t_R ;
    - u_flop_592 SDFHx4_ASAP7_75t_R ;
    - u_flop_593 SDFHx4_ASAP7_75t_R ;
    - u_flop_594 SDFHx4_ASAP7_75t_R ;
    - u_flop_595 SDFHx4_ASAP7_75t_R ;
    - u_flop_596 SDFHx4_ASAP7_75t_R ;
    - u_flop_597 SDFHx4_ASAP7_75t_R ;
    - u_flop_598 SDFHx4_ASAP7_75t_R ;
    - u_flop_599 SDFHx4_ASAP7_75t_R ;
    - u_flop_600 SDFHx4_ASAP7_75t_R ;
    - u_flop_601 SDFHx4_ASAP7_75t_R ;
    - u_flop_602 SDFHx4_ASAP7_75t_R ;
    - u_flop_603 SDFHx4_ASAP7_75t_R ;
    - u_flop_604 SDFHx4_ASAP7_75t_R ;
    - u_flop_605 SDFHx4_ASAP7_75t_R ;
    - u_flop_606 SDFHx4_ASAP7_75t_R ;
    - u_flop_607 SDFHx4_ASAP7_75t_R ;
    - u_flop_608 SDFHx4_ASAP7_75t_R ;
    - u_flop_609 SDFHx4_ASAP7_75t_R ;
    - u_flop_610 SDFHx4_ASAP7_75t_R ;
    - u_flop_611 SDFHx4_ASAP7_75t_R ;
    - u_flop_612 SDFHx4_ASAP7_75t_R ;
    - u_flop_613 SDFHx4_ASAP7_75t_R ;
    - u_flop_614 SDFHx4_ASAP7_75t_R ;
    - u_flop_615 SDFHx4_ASAP7_75t_R ;
    - u_flop_616 SDFHx4_ASAP7_75t_R ;
    - u_flop_617 SDFHx4_ASAP7_75t_R ;
    - u_flop_618 SDFHx4_ASAP7_75t_R ;
    - u_flop_619 SDFHx4_ASAP7_75t_R ;
    - u_flop_620 SDFHx4_ASAP7_75t_R ;
    - u_flop_621 SDFHx4_ASAP7_75t_R ;
    - u_flop_622 SDFHx4_ASAP7_75t_R ;
    - u_flop_623 SDFHx4_ASAP7_75t_R ;
    - u_flop_624 SDFHx4_ASAP7_75t_R ;
    - u_flop_625 SDFHx4_ASAP7_75t_R ;
    - u_flop_626 SDFHx4_ASAP7_75t_R ;
    - u_flop_627 SDFHx4_ASAP7_75t_R ;
    - u_flop_628 SDFHx4_ASAP7_75t_R ;
    - u_flop_629 SDFHx4_ASAP7_75t_R ;
    - u_flop_630 SDFHx4_ASAP7_75t_R ;
    - u_flop_631 SDFHx4_ASAP7_75t_R ;
    - u_flop_632 SDFHx4_ASAP7_75t_R ;
    - u_flop_633 SDFHx4_ASAP7_75t_R ;
    - u_flop_634 SDFHx4_ASAP7_75t_R ;
    - u_flop_635 SDFHx4_ASAP7_75t_R ;
    - u_flop_636 SDFHx4_ASAP7_75t_R ;
    - u_flop_637 SDFHx4_ASAP7_75t_R ;
    - u_flop_638 SDFHx4_ASAP7_75t_R ;
    - u_flop_639 SDFHx4_ASAP7_75t_R ;
    - u_flop_640 SDFHx4_ASAP7_75t_R ;
    - u_flop_641 SDFHx4_ASAP7_75t_R ;
    - u_flop_642 SDFHx4_ASAP7_75t_R ;
    - u_flop_643 SDFHx4_ASAP7_75t_R ;
    - u_flop_644 SDFHx4_ASAP7_75t_R ;
    - u_flop_645 SDFHx4_ASAP7_75t_R ;
    - u_flop_646 SDFHx4_ASAP7_75t_R ;
    - u_flop_647 SDFHx4_ASAP7_75t_R ;
    - u_flop_648 SDFHx4_ASAP7_75t_R ;
    - u_flop_649 SDFHx4_ASAP7_75t_R ;
    - u_flop_650 SDFHx4_ASAP7_75t_R ;
    - u_flop_651 SDFHx4_ASAP7_75t_R ;
    - u_flop_652 SDFHx4_ASAP7_75t_R ;
    - u_flop_653 SDFHx4_ASAP7_75t_R ;
    - u_flop_654 SDFHx4_ASAP7_75t_R ;
    - u_flop_655 SDFHx4_ASAP7_75t_R ;
    - u_flop_656 SDFHx4_ASAP7_75t_R ;
    - u_flop_657 SDFHx4_ASAP7_75t_R ;
    - u_flop_658 SDFHx4_ASAP7_75t_R ;
    - u_flop_659 SDFHx4_ASAP7_75t_R ;
    - u_flop_660 SDFHx4_ASAP7_75t_R ;
    - u_flop_661 SDFHx4_ASAP7_75t_R ;
    - u_flop_662 SDFHx4_ASAP7_75t_R ;
    - u_flop_663 SDFHx4_ASAP7_75t_R ;
    - u_flop_664 SDFHx4_ASAP7_75t_R ;
    - u_flop_665 SDFHx4_ASAP7_75t_R ;
    - u_flop_666 SDFHx4_ASAP7_75t_R ;
    - u_flop_667 SDFHx4_ASAP7_75t_R ;
    - u_flop_668 SDFHx4_ASAP7_75t_R ;
    - u_flop_669 SDFHx4_ASAP7_75t_R ;
    - u_flop_670 SDFHx4_ASAP7_75t_R ;
    - u_flop_671 SDFHx4_ASAP7_75t_R ;
    - u_flop_672 SDFHx4_ASAP7_75t_R ;
    - u_flop_673 SDFHx4_ASAP7_75t_R ;
    - u_flop_674 SDFHx4_ASAP7_75t_R ;
    - u_flop_675 SDFHx4_ASAP7_75t_R ;
    - u_flop_676 SDFHx4_ASAP7_75t_R ;
    - u_flop_677 SDFHx4_ASAP7_75t_R ;
    - u_flop_678 SDFHx4_ASAP7_75t_R ;
    - u_flop_679 SDFHx4_ASAP7_75t_R ;
    - u_flop_680 SDFHx4_ASAP7_75t_R ;
    - u_flop_681 SDFHx4_ASAP7_75t_R ;
    - u_flop_682 SDFHx4_ASAP7_75t_R ;
    - u_flop_683 SDFHx4_ASAP7_75t_R ;
    - u_flop_684 SDFHx4_ASAP7_75t_R ;
    - u_flop_685 SDFHx4_ASAP7_75t_R ;
    - u_flop_686 SDFHx4_ASAP7_75t_R ;
    - u_flop_687 SDFHx4_ASAP7_75t_R ;
    - u_flop_688 SDFHx4_ASAP7_75t_R ;
    - u_flop_689 SDFHx4_ASAP7_75t_R ;
    - u_flop_690 SDFHx4_ASAP7_75t_R ;
    - u_flop_691 SDFHx4_ASAP7_75t_R ;
    - u_flop_692 SDFHx4_ASAP7_75t_R ;
    - u_flop_693 SDFHx4_ASAP7_75t_R ;
    - u_flop_694 SDFHx4_ASAP7_75t_R ;
    - u_flop_695 SDFHx4_ASAP7_75t_R ;
    - u_flop_696 SDFHx4_ASAP7_75t_R ;
    - u_flop_697 SDFHx4_ASAP7_75t_R ;
    - u_flop_698 SDFHx4_ASAP7_75t_R ;
    - u_flop_699 SDFHx4_ASAP7_75t_R ;
    - u_flop_700 SDFHx4_ASAP7_75t_R ;
    - u_flop_701 SDFHx4_ASAP7_75t_R ;
    - u_flop_702 SDFHx4_ASAP7_75t_R ;
    - u_flop_703 SDFHx4_ASAP7_75t_R ;
    - u_flop_704 SDFHx4_ASAP7_75t_R ;
    - u_flop_705 SDFHx4_ASAP7_75t_R ;
    - u_flop_706 SDFHx4_ASAP7_75t_R ;
    - u_flop_707 SDFHx4_ASAP7_75t_R ;
    - u_flop_708 SDFHx4_ASAP7_75t_R ;
    - u_flop_709 SDFHx4_ASAP7_75t_R ;
    - u_flop_710 SDFHx4_ASAP7_75t_R ;
    - u_flop_711 SDFHx4_ASAP7_75t_R ;
    - u_flop_712 SDFHx4_ASAP7_75t_R ;
    - u_flop_713 SDFHx4_ASAP7_75t_R ;
    - u_flop_714 SDFHx4_ASAP7_75t_R ;
    - u_flop_715 SDFHx4_ASAP7_75t_R ;
    - u_flop_716 SDFHx4_ASAP7_75t_R ;
    - u_flop_717 SDFHx4_ASAP7_75t_R ;
    - u_flop_718 SDFHx4_ASAP7_75t_R ;
    - u_flop_719 SDFHx4_ASAP7_75t_R ;
    - u_flop_720 SDFHx4_ASAP7_75t_R ;
    - u_flop_721 SDFHx4_ASAP7_75t_R ;
    - u_flop_722 SDFHx4_ASAP7_75t_R ;
    - u_flop_723 SDFHx4_ASAP7_75t_R ;
    - u_flop_724 SDFHx4_ASAP7_75t_R ;
    - u_flop_725 SDFHx4_ASAP7_75t_R ;
    - u_flop_726 SDFHx4_ASAP7_75t_R ;
    - u_flop_727 SDFHx4_ASAP7_75t_R ;
    - u_flop_728 SDFHx4_ASAP7_75t_R ;
    - u_flop_729 SDFHx4_ASAP7_75t_R ;
    - u_flop_730 SDFHx4_ASAP7_75t_R ;
    - u_flop_731 SDFHx4_ASAP7_75t_R ;
    - u_flop_732 SDFHx4_ASAP7_75t_R ;
    - u_flop_733 SDFHx4_ASAP7_75t_R ;
    - u_flop_734 SDFHx4_ASAP7_75t_R ;
    - u_flop_735 SDFHx4_ASAP7_75t_R ;
    - u_flop_736 SDFHx4_ASAP7_75t_R ;
    - u_flop_737 SDFHx4_ASAP7_75t_R ;
    - u_flop_738 SDFHx4_ASAP7_75t_R ;
    - u_flop_739 SDFHx4_ASAP7_75t_R ;
    - u_flop_740 SDFHx4_ASAP7_75t_R ;
    - u_flop_741 SDFHx4_ASAP7_75t_R ;
    - u_flop_742 SDFHx4_ASAP7_75t_R ;
    - u_flop_743 SDFHx4_ASAP7_75t_R ;
    - u_flop_744 SDFHx4_ASAP7_75t_R ;
    - u_flop_745 SDFHx4_ASAP7_75t_R ;
    - u_flop_746 SDFHx4_ASAP7_75t_R ;
    - u_flop_747 SDFHx4_ASAP7_75t_R ;
    - u_flop_748 SDFHx4_ASAP7_75t_R ;
    - u_flop_749 SDFHx4_ASAP7_75t_R ;
    - u_flop_750 SDFHx4_ASAP7_75t_R ;
    - u_flop_751 SDFHx4_ASAP7_75t_R ;
    - u_flop_752 SDFHx4_ASAP7_75t_R ;
    - u_flop_753 SDFHx4_ASAP7_75t_R ;
    - u_flop_754 SDFHx4_ASAP7_75t_R ;
    - u_flop_755 SDFHx4_ASAP7_75t_R ;
    - u_flop_756 SDFHx4_ASAP7_75t_R ;
    - u_flop_757 SDFHx4_ASAP7_75t_R ;
    - u_flop_758 SDFHx4_ASAP7_75t_R ;
    - u_flop_759 SDFHx4_ASAP7_75t_R ;
    - u_flop_760 SDFHx4_ASAP7_75t_R ;
    - u_flop_761 SDFHx4_ASAP7_75t_R ;
    - u_flop_762 SDFHx4_ASAP7_75t_R ;
    - u_flop_763 SDFHx4_ASAP7_75t_R ;
    - u_flop_764 SDFHx4_ASAP7_75t_R ;
    - u_flop_765 SDFHx4_ASAP7_75t_R ;
    - u_flop_766 SDFHx4_ASAP7_75t_R ;
    - u_flop_767 SDFHx4_ASAP7_75t_R ;
    - u_flop_768 SDFHx4_ASAP7_75t_R ;
    - u_flop_769 SDFHx4_ASAP7_75t_R ;
    - u_flop_770 SDFHx4_ASAP7_75t_R ;
    - u_flop_771 SDFHx4_ASAP7_75t_R ;
    - u_flop_772 SDFHx4_ASAP7_75t_R ;
    - u_flop_773 SDFHx4_ASAP7_75t_R ;
    - u_flop_774 SDFHx4_ASAP7_75t_R ;
    - u_flop_775 SDFHx4_ASAP7_75t_R ;
    - u_flop_776 SDFHx4_ASAP7_75t_R ;
    - u_flop_777 SDFHx4_ASAP7_75t_R ;
    - u_flop_778 SDFHx4_ASAP7_75t_R ;
    - u_flop_779 SDFHx4_ASAP7_75t_R ;
    - u_flop_780 SDFHx4_ASAP7_75t_R ;
    - u_flop_781 SDFHx4_ASAP7_75t_R ;
    - u_flop_782 SDFHx4_ASAP7_75t_R ;
    - u_flop_783 SDFHx4_ASAP7_75t_R ;
    - u_flop_784 SDFHx4_ASAP7_75t_R ;
    - u_flop_785 SDFHx4_ASAP7_75t_R ;
    - u_flop_786 SDFHx4_ASAP7_75t_R ;
    - u_flop_787 SDFHx4_ASAP7_75t_R ;
    - u_flop_788 SDFHx4_ASAP7_75t_R ;
    - u_flop_789 SDFHx4_ASAP7_75t_R ;
    - u_flop_790 SDFHx4_ASAP7_75t_R ;
    - u_flop_791 SDFHx4_ASAP7_75t_R ;
    - u_flop_792 SDFHx4_ASAP7_75t_R ;
    - u_flop_793 SDFHx4_ASAP7_75t_R ;
    - u_flop_794 SDFHx4_ASAP7_75t_R ;
    - u_flop_795 SDFHx4_ASAP7_75t_R ;
    - u_flop_796 SDFHx4_ASAP7_75t_R ;
    - u_flop_797 SDFHx4_ASAP7_75t_R ;
    - u_flop_798 SDFHx4_ASAP7_75t_R ;
    - u_flop_799 SDFHx4_ASAP7_75t_R ;
    - u_flop_800 SDFHx4_ASAP7_75t_R ;
    - u_flop_801 SDFHx4_ASAP7_75t_R ;
    - u_flop_802 SDFHx4_ASAP7_75t_R ;
    - u_flop_803 SDFHx4_ASAP7_75t_R ;
    - u_flop_804 SDFHx4_ASAP7_75t_R ;
    - u_flop_805 SDFHx4_ASAP7_75t_R ;
    - u_flop_806 SDFHx4_ASAP7_75t_R ;
    - u_flop_807 SDFHx4_ASAP7_75t_R ;
    - u_flop_808 SDFHx4_ASAP7_75t_R ;
    - u_flop_809 SDFHx4_ASAP7_75t_R ;
    - u_flop_810 SDFHx4_ASAP7_75t_R ;
    - u_flop_811 SDFHx4_ASAP7_75t_R ;
    - u_flop_812 SDFHx4_ASAP7_75t_R ;
    - u_flop_813 SDFHx4_ASAP7_75t_R ;
    - u_flop_814 SDFHx4_ASAP7_75t_R ;
    - u_flop_815 SDFHx4_ASAP7_75t_R ;
    - u_flop_816 SDFHx4_ASAP7_75t_R ;
    - u_flop_817 SDFHx4_ASAP7_75t_R ;
    - u_flop_818 SDFHx4_ASAP7_75t_R ;
    - u_flop_819 SDFHx4_ASAP7_75t_R ;
    - u_flop_820 SDFHx4_ASAP7_75t_R ;
    - u_flop_821 SDFHx4_ASAP7_75t_R ;
    - u_flop_822 SDFHx4_ASAP7_75t_R ;
    - u_flop_823 SDFHx4_ASAP7_75t_R ;
    - u_flop_824 SDFHx4_ASAP7_75t_R ;
    - u_flop_825 SDFHx4_ASAP7_75t_R ;
    - u_flop_826 SDFHx4_ASAP7_75t_R ;
    - u_flop_827 SDFHx4_ASAP7_75t_R ;
    - u_flop_828 SDFHx4_ASAP7_75t_R ;
    - u_flop_829 SDFHx4_ASAP7_75t_R ;
    - u_flop_830 SDFHx4_ASAP7_75t_R ;
    - u_flop_831 SDFHx4_ASAP7_75t_R ;
    - u_flop_832 SDFHx4_ASAP7_75t_R ;
    - u_flop_833 SDFHx4_ASAP7_75t_R ;
    - u_flop_834 SDFHx4_ASAP7_75t_R ;
    - u_flop_835 SDFHx4_ASAP7_75t_R ;
    - u_flop_836 SDFHx4_ASAP7_75t_R ;
    - u_flop_837 SDFHx4_ASAP7_75t_R ;
    - u_flop_838 SDFHx4_ASAP7_75t_R ;
    - u_flop_839 SDFHx4_ASAP7_75t_R ;
    - u_flop_840 SDFHx4_ASAP7_75t_R ;
    - u_flop_841 SDFHx4_ASAP7_75t_R ;
    - u_flop_842 SDFHx4_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
