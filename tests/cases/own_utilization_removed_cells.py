# A tenth of the cells left out of the placement
# expect: of the core used


def mutate(design, sizes):
    cells = [component for component in design["components"] if not component["master"].startswith("RM_")]
    removed = {component["name"] for component in cells[::10]}
    design["components"] = [component for component in design["components"] if component["name"] not in removed]
