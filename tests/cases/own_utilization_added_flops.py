# Three thousand more scan flops in the placement
# expect: of the core used


def mutate(design, sizes):
    anchor = design["components"][0]
    for index in range(3000):
        design["components"].append({"name": f"extra_flop_{index}", "master": "sg13g2_sdfrbpq_2",
                                     "status": "PLACED", "x": anchor["x"], "y": anchor["y"]})
