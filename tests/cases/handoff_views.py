import os


def link_views(views, out, replaced):
    """Link every view of the real set into out except the one that the case rewrites."""
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(views):
        if os.path.isfile(os.path.join(views, name)) and name != replaced:
            os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(out, name))
