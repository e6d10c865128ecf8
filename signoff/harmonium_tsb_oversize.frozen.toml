# ----------------------------------------------------------------------------
# harmonium_tsb_oversize.frozen.toml    What the ECO keeps of release 1.0
# ----------------------------------------------------------------------------

# Written by scripts/eco_frozen.py from the ECO stage's cell list; do not edit.

[frozen]
start  = "build/pnr/eco_check.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_078169_",
    "_078683_",
    "_078684_",
    "_078685_",
    "_078686_",
    "_078688_",
    "_078689_",
    "_078690_",
    "_078692_",
    "_078693_",
    "_078694_",
    "_078695_",
    "_078696_",
    "_078697_",
    "_078698_",
    "_078699_",
    "_078700_",
    "_078702_",
    "_078703_",
    "_078704_",
    "_078706_",
    "_078707_",
    "_078708_",
    "_078709_",
    "_078715_",
    "_078717_",
    "_078718_",
    "_078719_",
    "_078720_",
    "_078721_",
    "_089252_",
    "_089255_",
    "_089256_",
    "_089259_",
    "_089261_",
    "_089262_",
    "_089263_",
    "_089265_",
    "_091981_",
    "_091984_",
    "_092020_",
    "_092021_",
    "_092024_",
    "_092025_",
    "_092027_",
    "_092028_",
    "_092378_",
    "_092379_",
    "_092380_",
    "_092381_",
    "_092382_",
    "_092383_",
    "_092385_",
    "_092386_",
    "_092387_",
    "_092388_",
    "_092389_",
    "_092390_",
    "_092391_",
    "_092392_",
    "_092393_",
    "_092394_",
    "_092395_",
    "_092396_",
    "_092397_",
    "_092398_",
    "_092399_",
    "_092400_",
    "_092401_",
    "_092402_",
    "_092403_",
    "_092404_",
    "_092405_",
    "_092406_",
    "_092407_",
    "_092408_",
    "_092409_",
    "_092410_",
    "_092411_",
    "_092412_",
    "_092413_",
    "_092414_",
    "_092415_",
    "_092416_",
    "_092417_",
    "_092418_",
    "_092419_",
    "_092420_",
    "_092421_",
    "_092422_",
    "_092423_",
    "_092424_",
    "_092425_",
    "_092426_",
    "_092427_",
    "_092428_",
    "_092429_",
    "_092430_",
    "_092431_",
    "_092432_",
    "_092433_",
    "_092434_",
    "_092435_",
    "_092436_",
    "_092437_",
    "_092438_",
    "_092439_",
    "_092440_",
    "_092441_",
    "_092442_",
    "_092443_",
    "_092444_",
    "_092445_",
    "_092446_",
    "_092447_",
    "_092448_",
    "_092449_",
    "_092450_",
    "_092470_",
    "_092471_",
    "_092472_",
    "_092473_",
    "_094458_",
    "_094459_",
    "_094460_",
    "_094461_",
    "_094462_",
    "_094464_",
    "_094465_",
    "_094466_",
    "_094467_",
    "_094468_",
    "_094469_",
    "_094470_",
    "_099765_",
    "_102145_",
    "_102146_",
    "_102147_",
    "_102148_",
    "_102149_",
    "_102150_",
    "_102151_",
    "_102152_",
    "_102153_",
    "_102154_",
    "_102155_",
    "_102156_",
    "_102157_",
    "_102158_",
    "_102159_",
    "_102160_",
    "_102161_",
    "_102162_",
    "_102163_",
    "_102164_",
    "_102165_",
    "_102166_",
    "_102167_",
    "_102168_",
    "_102169_",
    "_102170_",
    "_102171_",
    "_102172_",
    "_102173_",
    "_102174_",
    "_102175_",
    "_102176_",
    "_102177_",
    "_102178_",
    "_102179_",
    "_102180_",
    "_102181_",
    "_102182_",
    "_102183_",
    "_102184_",
    "_102185_",
    "_102186_",
    "_102453_",
    "_102454_",
    "_102455_",
    "_102456_",
    "_102457_",
    "_102458_",
    "_102459_",
    "_102460_",
    "_102461_",
    "_102462_",
    "_102463_",
    "_102464_",
    "_102465_",
    "_102466_",
    "_102467_",
    "_102468_",
    "_102469_",
    "_102470_",
    "_102471_",
    "_102472_",
    "_102473_",
    "_102474_",
    "_102475_",
    "_102476_",
    "_102477_",
    "_102478_",
    "_102479_",
    "_102480_",
    "_102481_",
    "_102482_",
    "_102483_",
    "_102484_",
    "_102485_",
    "_102486_",
    "_102487_",
    "_102488_",
    "_102489_",
    "_102490_",
    "_102491_",
    "_102492_",
    "_102493_",
    "_102494_",
    "_102495_",
    "_102496_",
    "_102497_",
    "_102498_",
    "_102499_",
    "_102500_",
    "_102501_",
    "_102502_",
    "_102503_",
    "_102504_",
    "_102505_",
    "_102506_",
    "_102507_",
    "_102508_",
    "_102509_",
    "_102510_",
    "_102511_",
    "_102513_",
    "_102514_",
    "_102515_",
    "_102516_",
    "_102517_",
    "_102518_",
    "_102519_",
    "_102520_",
    "_102521_",
    "_102522_",
    "_102523_",
    "_102524_",
    "_102525_",
    "_102526_",
    "_102527_",
    "_102528_",
    "_102529_",
    "_102530_",
    "_102531_",
    "_102532_",
    "_102533_",
    "_102534_",
    "_102535_",
    "_102536_",
    "_102537_",
    "_102538_",
    "_102539_",
    "_102540_",
    "_102541_",
    "_102542_",
    "_102543_",
    "_102544_",
    "_102545_",
    "_102546_",
    "_102547_",
    "_102549_",
    "_102550_",
    "_102551_",
    "_102552_",
    "_102553_",
    "_102554_",
    "_102555_",
    "_102556_",
    "_102557_",
    "_102558_",
    "_102559_",
    "_102560_",
    "_102561_",
    "_102562_",
    "_102563_",
    "_102564_",
    "_102565_",
    "_102566_",
    "_102567_",
    "_102568_",
    "_102569_",
    "_102570_",
    "_102571_",
    "_102572_",
    "_102573_",
    "_102574_",
    "_102575_",
    "_102576_",
    "_102577_",
    "_102578_",
    "_102579_",
    "_102580_",
    "_102581_",
    "_102582_",
    "_102583_",
    "_102584_",
    "_102585_",
    "_102586_",
    "_102587_",
    "_102588_",
    "_102589_",
    "_102590_",
    "_102591_",
    "_102592_",
    "_102593_",
    "_102594_",
    "_102595_",
    "_102596_",
    "_102597_",
    "_102598_",
    "_102599_",
    "_102600_",
    "_102601_",
    "_102602_",
    "_102603_",
    "_102604_",
    "_102605_",
    "_102606_",
    "_102607_",
    "_102608_",
    "_102609_",
    "_102610_",
    "_102611_",
    "_102612_",
    "_102613_",
    "_102615_",
    "_102616_",
    "_102617_",
    "_102645_",
    "_102695_",
    "_102737_",
    "_102741_",
    "_105613_",
    "_105911_",
    "_109845_",
    "_109846_",
    "_109847_",
    "_109848_",
    "_110544_",
    "_110545_",
    "_111081_",
    "_111082_",
    "_111083_",
    "_111101_",
    "_111102_",
    "_111824_",
    "_111825_",
    "_111826_",
    "_111827_",
    "_111828_",
    "_111829_",
    "_111830_",
    "_111831_",
    "_111832_",
    "_112085_",
    "_112086_",
    "_116107_",
    "_116108_",
    "_116109_",
    "_116110_",
    "_116111_",
    "_116112_",
    "_116113_",
    "_116114_",
    "_116115_",
    "_116116_",
    "_116117_",
    "_116118_",
    "_116119_",
    "_116120_",
    "_116121_",
    "_116122_",
    "_116123_",
    "_116124_",
    "_116125_",
    "_116126_",
    "_116127_",
    "_116128_",
    "_116129_",
    "_121094_",
    "_121095_",
    "_121110_",
    "_121258_",
    "_121260_",
    "_121261_",
    "_121262_",
    "_121396_",
    "_123974_",
    "_127408_",
    "rebuffer13805",
    "rebuffer13806",
    "rebuffer3004",
    "rebuffer3581",
    "rebuffer3652",
    "rebuffer3653",
    "rebuffer3683",
    "u_rx_filter.frame_block$_SDFF_PP0_",
    "u_rx_filter.s2_long$_DFF_P_",
    "u_rx_filter.s3_block_hit$_DFF_P_",
    "u_rx_filter.s3_long$_DFF_P_",
    "u_rx_filter.update0_block$_SDFF_PP0_",
    "u_rx_filter.update0_high$_DFF_P_",
    "u_rx_filter.update0_high$_SDFF_PP0_",
    "u_rx_filter.update1_block$_SDFF_PP0_",
]
reason = "the ECO adds the new flops and the cells of the copied cones, renames the word-select register whose reset it removes, hangs the new and renamed flops on the leaves of their clock gates, and its sweep removes the 1.0 gates that no longer drive anything"
